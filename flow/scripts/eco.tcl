# ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract and scale the capacitance to the corner's RC, as sign-off does:
# the kit's extraction rules are nominal, and sign-off times the slow corner
# at 1.12 and the fast one at 0.88 times their capacitance.
proc read_corner_parasitics {stem} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

define_process_corner -ext_model_index 0 X
read_corner_parasitics 5_2_drt
puts "eco: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# Note each cell's master and place, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew and capacitance, then hold, then setup
repair_design_helper
repair_timing_helper -hold
repair_timing_helper -setup

# Split clock buffers that drive more than the kit's fanout limit. Copies of
# the buffer, fed from the same net, take the further sinks in groups, so
# the latency to every sink stays as the tree builder made it.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![string match "sg13g2_antenna*" [$master getName]]} {
      lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {$driver eq "" || [llength $sinks] <= $::env(CLOCK_MAX_FANOUT)} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match "sg13g2_buf_*" [[$buffer getMaster] getName]]} {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  set input [[$buffer findITerm A] getNet]
  lassign [$buffer getLocation] x y
  for {set first $::env(CLOCK_MAX_FANOUT); set copy 1} {$first < [llength $sinks]} {incr first $::env(CLOCK_MAX_FANOUT); incr copy} {
    set name "[$buffer getName]_split$copy"
    set twin [odb::dbInst_create $block [$buffer getMaster] $name]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect $input
    set twin_net [odb::dbNet_create $block "[$net getName]_split$copy"]
    $twin_net setSigType CLOCK
    [$twin findITerm X] connect $twin_net
    foreach entry [lrange $sinks $first [expr {$first + $::env(CLOCK_MAX_FANOUT) - 1}]] {
      set sink [lindex $entry 1]
      $sink disconnect
      $sink connect $twin_net
    }
    incr split
  }
}
puts "eco: $split clock buffer copies for the fanout limit"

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

# Connect the supplies of the antenna diodes and write the database now.
# Extraction drops the router's patches, which the minimum area rules need.
global_connect
if {[llength $changed] > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
} else {
  file copy -force $::env(RESULTS_DIR)/5_2_drt.odb $::env(RESULTS_DIR)/5_2_route.odb
}

# Time the result again
read_corner_parasitics 5_2_route
puts "eco: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Keep the routed database as it was if the ECO made the worst slacks
# worse. A rebuilt route can lengthen the nets that the repair sized for
# (full pass 3: -0.438 ns before and -1.631 ns after).
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
set loss_before [expr {min(0.0, $setup_before) + min(0.0, $hold_before)}]
set loss_after [expr {min(0.0, $setup_after) + min(0.0, $hold_after)}]
if {$loss_after < $loss_before} {
  puts [format "eco: worse than before (%.3f against %.3f ns of negative slack), keeping the database as routed" \
    [expr {$loss_after * 1e9}] [expr {$loss_before * 1e9}]]
  file copy -force $::env(RESULTS_DIR)/5_2_drt.odb $::env(RESULTS_DIR)/5_2_route.odb
}
