# ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Time both corners on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_drt.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "eco: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Note each cell's master and place, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair hold, then setup
repair_timing_helper -hold
repair_timing_helper -setup

# Legalize only the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] cells added or resized"
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] ne "BLOCK"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Route again around the changed cells. The detailed router cannot read
# back its own routes to the off-grid macro and port pins (DRT-1010), and an
# incremental route beside the old wires did not converge (323,000
# violations after two passes), so every signal route is rebuilt from a new
# global route.
if {[llength $changed] > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -verbose

  set arguments {}
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set route_args [concat -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 $arguments]
  detailed_route {*}$route_args

  # repair antennas as the routing stage does
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# connect the supplies of the antenna diodes
global_connect

# Time the result again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
puts "eco: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
