# Metal-only patch on the routed base

package require json
source $::env(SCRIPTS_DIR)/load.tcl
set patch_input $::env(PATCH_INPUT)
set patch_output $::env(PATCH_OUTPUT)
load_design $patch_input.odb $patch_input.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set start [clock seconds]

# Extract each corner in a child session, since an extraction in this one
# re-encodes the wires that detailed_route reads back (DRT-1010, see the
# flow's ECO stage)
proc read_corner_parasitics {database stem} {
  set ::env(ECO_PARASITICS_DB) $database
  set ::env(ECO_PARASITICS_STEM) $::env(RESULTS_DIR)/$stem
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(MOCO_FLOW_DIR)/scripts/eco_parasitics.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

proc report_patch_timing {label} {
  puts [format "patch: %s, setup %.3f ns, TNS %.3f ns, %d endpoints; hold %.3f ns, TNS %.3f ns, %d endpoints" \
    $label [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [sta::endpoint_violation_count max] [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [expr {[sta::total_negative_slack_cmd min] * 1e9}] [sta::endpoint_violation_count min]]
  puts "patch: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Names as the netlist writes them, with the brackets of a flattened name
# escaped as the database keeps them
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc net_or_new {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    puts "patch: new net $name"
  }
  return $net
}

# Connect a pin to a net, and remember both nets as changed
proc join_pin {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $inst_name has no pin $pin"
  }
  set net [net_or_new $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq [$net getName]} {
    return
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    lappend ::touched [$old getName]
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend ::touched [$net getName]
}

set stream [open $::env(PATCH_FILE)]
set patch [json::json2dict [read $stream]]
close $stream
set touched {}

# Move each signal's old driver to a net of its own, for the new logic to
# read, and leave the signal's net to the new driver
foreach redrive [dict get $patch redrive] {
  lassign [split [dict get $redrive driver] /] inst_name pin
  join_pin $inst_name $pin [dict get $redrive old_net]
  puts "patch: signal [dict get $redrive signal], net [dict get $redrive net] now driven anew, its old driver $inst_name/$pin on [dict get $redrive old_net]"
}

# Rewire the spare gates and registers. They keep dont_touch, which keeps
# later repair from resizing a cell whose base layers are frozen.
foreach gate [concat [dict get $patch gates] [dict get $patch registers]] {
  set inst [find_inst [dict get $gate instance]]
  if {[[$inst getMaster] getName] ne [dict get $gate cell]} {
    error "patch: [dict get $gate instance] is a [[$inst getMaster] getName], not a [dict get $gate cell]"
  }
  $inst setDoNotTouch 0
  dict for {pin net_name} [dict get $gate pins] {
    join_pin [dict get $gate instance] $pin $net_name
  }
  $inst setDoNotTouch 1
  puts "patch: [dict get $gate instance] ([dict get $gate cell]) joined, [dict get $gate distance_um] um from its farthest neighbour"
}

# Data pins that take the new logic
foreach target [dict get $patch pins] {
  set pin_name [dict get $target pin]
  set split [string last / $pin_name]
  join_pin [string range $pin_name 0 [expr {$split - 1}]] [string range $pin_name [expr {$split + 1}] end] [dict get $target net]
  puts "patch: $pin_name moved from [dict get $target old_net] to [dict get $target net]"
}

# New registers into the scan chain ahead of their successor
foreach register [dict get $patch registers] {
  set pin_name [dict get $register scan_before]
  set split [string last / $pin_name]
  join_pin [string range $pin_name 0 [expr {$split - 1}]] [string range $pin_name [expr {$split + 1}] end] \
    [dict get $register pins Q]
  puts "patch: [dict get $register instance] in the scan chain after [dict get $register scan_after], before $pin_name"
}

# A new register of the APB unit is one of the APB registers of the flow's
# false paths: it takes apb_clk in func and core_clk in capture, never both
# (flow/constraints/flow.sdc), so the combined modes' paths that meet the two
# clocks at it are false as well
if {[dict get $patch instance] eq "u_apb_bridge"} {
  foreach register [dict get $patch registers] {
    set cell [get_cells [dict get $register instance]]
    set_false_path -from [get_clocks apb_clk] -through [get_pins -of_objects $cell -filter "direction == input"] -to [get_clocks core_clk]
    set_false_path -from [get_clocks core_clk] -through [get_pins -of_objects $cell -filter "direction == output"] -to [get_clocks apb_clk]
  }
}

# The spare tie nets stay dont_touch; the design's own nets go back to what
# they were, which is none
foreach name [lsort -unique $touched] {
  set net [find_net $name]
  if {[string match spare_c*_net $name]} {
    $net setDoNotTouch 1
  }
}

# Destroy the wires of the changed nets
set touched_names [lsort -unique $touched]
foreach name $touched_names {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "patch: [llength $touched_names] nets changed: $touched_names"

# Route the changed nets in a scratch session that holds every other net's
# wires as they are (flow/eco/spare_route.tcl), and load their new wires. A
# held neighbour that blocks a new wire is released and routed again with
# them, in up to three rounds.
set ::env(SPARE_ROUTE_DEF) $::env(RESULTS_DIR)/${patch_output}_patched.def
set ::env(SPARE_ROUTE_NETS) $::env(RESULTS_DIR)/${patch_output}_nets.txt
set ::env(SPARE_ROUTE_WIRES) $::env(RESULTS_DIR)/${patch_output}_wires.txt
set ::env(SPARE_ROUTE_CONFLICTS) $::env(RESULTS_DIR)/${patch_output}_conflicts.txt
set ::env(SPARE_ROUTE_REPORTS) $::env(REPORTS_DIR)
set ::env(SPARE_ROUTE_JUMPERS) 1
write_def $::env(SPARE_ROUTE_DEF)
set names_in_db [lmap name $touched_names {[find_net $name] getName}]
set released {}
for {set round 1} {1} {incr round} {
  set stream [open $::env(SPARE_ROUTE_NETS) w]
  puts $stream [concat $names_in_db $released]
  close $stream
  file delete -force $::env(SPARE_ROUTE_WIRES) $::env(SPARE_ROUTE_CONFLICTS)
  set failed [catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(MOCO_FLOW_DIR)/eco/spare_route.tcl >@ stdout 2>@ stderr} message]
  if {!$failed} {
    break
  }
  if {![file exists $::env(SPARE_ROUTE_CONFLICTS)] || $round == 3} {
    error "patch: scratch routing failed in round $round: $message"
  }
  set stream [open $::env(SPARE_ROUTE_CONFLICTS)]
  set conflicts [read $stream]
  close $stream
  foreach name $conflicts {
    set held [$block findNet $name]
    if {$held eq "NULL" || [$held isSpecial] || [$held isDoNotTouch]} {
      error "patch: held net $name blocks the change and cannot be released"
    }
  }
  set released [lsort -unique [concat $released $conflicts]]
  puts "patch: round $round, released the neighbours $conflicts"
}
foreach name $released {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
set routed [concat $names_in_db $released]
source $::env(MOCO_FLOW_DIR)/eco/wire_transfer.tcl
set loaded [wire_transfer::load_wires $block $::env(SPARE_ROUTE_WIRES)]
set expected {}
foreach name $routed {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend expected $name
  }
}
set missing {}
foreach name $expected {
  if {$name ni $loaded} {
    lappend missing $name
  }
}
set extra {}
foreach name $loaded {
  if {$name ni $routed} {
    lappend extra $name
  }
}
if {[llength $missing] || [llength $extra]} {
  error "patch: no wires loaded for $missing; wires loaded for $extra, which was not routed"
}
puts "patch: routed in $round rounds; rerouted nets $routed"

# The loaded wires read back as they were written
set check_file $::env(RESULTS_DIR)/${patch_output}_wires_loaded.txt
wire_transfer::dump_wires $block $loaded $check_file
set texts {}
foreach file [list $::env(SPARE_ROUTE_WIRES) $check_file] {
  set stream [open $file]
  lappend texts [read $stream]
  close $stream
}
if {[lindex $texts 0] ne [lindex $texts 1]} {
  error "patch: the loaded wires differ from the routed ones ($check_file)"
}
if {![design_is_routed]} {
  error "patch: the design has unrouted nets"
}

# Check antennas without repair, since a diode is a base-layer change
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/patch_antennas.log]
if {$antenna_nets > 0} {
  error "patch: $antenna_nets nets break the antenna rules, which only a diode or a new route mends"
}

# Write the database before any extraction, which would drop the router's
# patches
orfs_write_db $::env(RESULTS_DIR)/$patch_output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$patch_output.sdc
puts "patch: wrote $patch_output.odb and $patch_output.sdc"

# Time the result again, with the paths through the new logic
read_corner_parasitics $::env(RESULTS_DIR)/$patch_output.odb $patch_output
report_patch_timing after
foreach gate [dict get $patch gates] {
  foreach {pin net_name} [dict get $gate pins] {
    if {$pin in {Y X}} {
      set pins [get_pins -quiet [dict get $gate instance]/$pin]
      puts [format "patch: %s/%s setup %s hold %s" [dict get $gate instance] $pin \
        [get_property $pins slack_max] [get_property $pins slack_min]]
    }
  }
}
report_checks -to [get_pins [dict get [lindex [dict get $patch registers] 0] instance]/D] -path_delay max -format full_clock_expanded -digits 3
report_checks -to [get_pins [dict get [lindex [dict get $patch registers] 0] instance]/D] -path_delay min -format full_clock_expanded -digits 3
puts "patch: done in [expr {[clock seconds] - $start}] s"
