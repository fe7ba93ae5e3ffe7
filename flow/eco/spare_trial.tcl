# Spare buffer trial on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
set trial_input [expr {[info exists ::env(SPARE_INPUT)] ? $::env(SPARE_INPUT) : "6_0_start"}]
set trial_output [expr {[info exists ::env(SPARE_OUTPUT)] ? $::env(SPARE_OUTPUT) : "6_1_fill"}]
set radius_um [expr {[info exists ::env(SPARE_RADIUS_UM)] ? $::env(SPARE_RADIUS_UM) : 25}]
set setup_margin [expr {[info exists ::env(SPARE_SETUP_MARGIN_NS)] ? $::env(SPARE_SETUP_MARGIN_NS) : 1.0}]
load_design $trial_input.odb $trial_input.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {round($radius_um * $dbu)}]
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

proc report_trial_timing {label} {
  puts [format "spare_trial: %s, setup %.3f ns, TNS %.3f ns, %d endpoints; hold %.3f ns, TNS %.3f ns, %d endpoints" \
    $label [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [sta::endpoint_violation_count max] [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [expr {[sta::total_negative_slack_cmd min] * 1e9}] [sta::endpoint_violation_count min]]
  puts "spare_trial: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

proc pin_slacks {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set op [$decoder next]] != 12} {
    if {$op == 4 || $op == 5} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op <= 3} {
      set last {}
    }
  }
  return $length
}

proc tie_cluster {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^spare_(c\d+)_(lo|hi)\d+$} [[$iterm getInst] getName] -> cluster]} {
      return $cluster
    }
  }
  return ""
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![string match spare_* [$inst getName]]
                && ![string match sg13g2_tie* [$master getName]]}]
}

# Time the routed database at the corners' RC
read_corner_parasitics $::env(RESULTS_DIR)/$trial_input.odb $trial_input
report_trial_timing before

# Find the free spare buffers: input on a tie cell of the own cluster,
# output open
set buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_buf\d+$} [$inst getName] -> cluster]} {
    continue
  }
  set tie [[$inst findITerm A] getNet]
  if {[[$inst findITerm X] getNet] eq "NULL" && $tie ne "NULL" && [tie_cluster $tie] eq $cluster} {
    lappend buffers [list $inst [pin_centre [$inst findITerm A]] [pin_centre [$inst findITerm X]]]
  }
}
puts "spare_trial: [llength $buffers] free spare buffers"
if {[llength $buffers] == 0} {
  error "spare_trial: no free spare buffer"
}

# Find the driver and load pair of a data net nearest a free buffer. The
# load must be a combinational gate off the clock network, with setup slack
# above the margin and no hold violation, so that the buffer's delay harms
# nothing.
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] < 1 || [llength $loads] > 4 || ![is_logic [[lindex $drivers 0] getInst]]} {
    continue
  }
  set driver [lindex $drivers 0]
  set driver_place [pin_centre $driver]
  foreach buffer $buffers {
    lassign $buffer inst input_place output_place
    set to_buffer [distance $driver_place $input_place]
    if {$to_buffer > $radius} {
      continue
    }
    foreach load $loads {
      set load_inst [$load getInst]
      if {![is_logic $load_inst] || [[$load_inst getMaster] isSequential]} {
        continue
      }
      set from_buffer [distance $output_place [pin_centre $load]]
      if {$from_buffer <= $radius} {
        lappend candidates [list [expr {$to_buffer + $from_buffer}] [$net getName] [$load getName] [$inst getName] [$driver getName]]
      }
    }
  }
}
puts "spare_trial: [llength $candidates] driver and load pairs within $radius_um um of a free buffer"

set choice {}
foreach candidate [lsort -integer -index 0 [lsort -index 2 $candidates]] {
  lassign $candidate length net_name load_name buffer_name driver_name
  set load [$block findITerm $load_name]
  if {[get_property [sta::find_pin $load_name] is_clock] || [get_property [sta::find_pin $driver_name] is_clock]} {
    continue
  }
  lassign [pin_slacks $load] setup hold
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    continue
  }
  if {$setup >= $setup_margin && $hold >= 0} {
    set choice $candidate
    break
  }
}
if {$choice eq ""} {
  error "spare_trial: no data net within $radius_um um of a free buffer has $setup_margin ns of setup slack"
}
lassign $choice length net_name load_name buffer_name driver_name
set net [$block findNet $net_name]
set load [$block findITerm $load_name]
set buffer [$block findInst $buffer_name]
set input [$buffer findITerm A]
set output [$buffer findITerm X]
set tie_net [$input getNet]
lassign [pin_slacks $load] setup_before hold_before
puts [format "spare_trial: %s between driver %s and load %s on net %s, %.1f um from pin to pin" \
  $buffer_name $driver_name $load_name $net_name [expr {$length / double($dbu)}]]
puts [format "spare_trial: load %s before, setup %.3f ns, hold %.3f ns" $load_name $setup_before $hold_before]
report_checks -through [sta::find_pin $load_name] -path_delay max -format full_clock_expanded -digits 3

# Rewire the spare buffer. The buffer and its tie net keep dont_touch
# except for the edit itself, which keeps later repair from resizing a cell
# whose base layers are frozen.
$buffer setDoNotTouch 0
$tie_net setDoNotTouch 0
$input disconnect
$input connect $net
$load disconnect
set new_net [odb::dbNet_create $block eco_$buffer_name]
$output connect $new_net
$load connect $new_net
$buffer setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "spare_trial: cleared and restored dont_touch on $buffer_name and net [$tie_net getName]"

# Destroy the wires of the three nets
set touched [list $net $tie_net $new_net]
set touched_names {}
foreach changed $touched {
  if {[$changed getWire] ne "NULL"} {
    odb::dbWire_destroy [$changed getWire]
  }
  lappend touched_names [$changed getName]
}

# Route the three nets in a scratch session that holds every other net's
# wires as they are (flow/eco/spare_route.tcl), and load their new wires. A
# held neighbour that blocks a new wire is released and routed again with
# them, in up to three rounds.
set ::env(SPARE_ROUTE_DEF) $::env(RESULTS_DIR)/${trial_output}_patched.def
set ::env(SPARE_ROUTE_NETS) $::env(RESULTS_DIR)/${trial_output}_nets.txt
set ::env(SPARE_ROUTE_WIRES) $::env(RESULTS_DIR)/${trial_output}_wires.txt
set ::env(SPARE_ROUTE_CONFLICTS) $::env(RESULTS_DIR)/${trial_output}_conflicts.txt
set ::env(SPARE_ROUTE_REPORTS) $::env(REPORTS_DIR)
write_def $::env(SPARE_ROUTE_DEF)
set released {}
for {set round 1} {1} {incr round} {
  set stream [open $::env(SPARE_ROUTE_NETS) w]
  puts $stream [concat $touched_names $released]
  close $stream
  file delete -force $::env(SPARE_ROUTE_WIRES) $::env(SPARE_ROUTE_CONFLICTS)
  set failed [catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(MOCO_FLOW_DIR)/eco/spare_route.tcl >@ stdout 2>@ stderr} message]
  if {!$failed} {
    break
  }
  if {![file exists $::env(SPARE_ROUTE_CONFLICTS)] || $round == 3} {
    error "spare_trial: scratch routing failed in round $round: $message"
  }
  set stream [open $::env(SPARE_ROUTE_CONFLICTS)]
  set conflicts [read $stream]
  close $stream
  foreach name $conflicts {
    set held [$block findNet $name]
    if {$held eq "NULL" || [$held isSpecial] || [$held isDoNotTouch]} {
      error "spare_trial: held net $name blocks the change and cannot be released"
    }
  }
  set released [lsort -unique [concat $released $conflicts]]
  puts "spare_trial: round $round, released the neighbours $conflicts"
}
foreach name $released {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
set touched_names [concat $touched_names $released]
source $::env(MOCO_FLOW_DIR)/eco/wire_transfer.tcl
set loaded [wire_transfer::load_wires $block $::env(SPARE_ROUTE_WIRES)]
if {[lsort $loaded] ne [lsort $touched_names]} {
  error "spare_trial: loaded wires of $loaded, not of $touched_names"
}
puts "spare_trial: routed in $round rounds; rerouted nets $touched_names"
# The loaded wires read back as they were written
set check_file $::env(RESULTS_DIR)/${trial_output}_wires_loaded.txt
wire_transfer::dump_wires $block [lsort -unique $touched_names] $check_file
foreach file [list $::env(SPARE_ROUTE_WIRES) $check_file] {
  set stream [open $file]
  lappend texts [read $stream]
  close $stream
}
if {[lindex $texts 0] ne [lindex $texts 1]} {
  error "spare_trial: the loaded wires differ from the routed ones ($check_file)"
}
puts "spare_trial: loaded the wires of $loaded"
if {![design_is_routed]} {
  error "spare_trial: the design has unrouted nets"
}
foreach changed [lmap name $touched_names {$block findNet $name}] {
  set wire [$changed getWire]
  if {$wire eq "NULL" && [$changed getITermCount] > 1} {
    error "spare_trial: net [$changed getName] has no wire"
  }
  puts [format "spare_trial: net %s, %d pins, %.1f um of wire" [$changed getName] [$changed getITermCount] \
    [expr {$wire eq "NULL" ? 0.0 : [wire_length $wire] / double($dbu)}]]
}

# Check antennas without repair, since a diode is a base-layer change
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/spare_trial_antennas.log]
if {$antenna_nets > 0} {
  error "spare_trial: $antenna_nets nets break the antenna rules, which only a diode or a new route mends"
}

# Write the database before any extraction, which would drop the router's
# patches
orfs_write_db $::env(RESULTS_DIR)/$trial_output.odb
file copy -force $::env(RESULTS_DIR)/$trial_input.sdc $::env(RESULTS_DIR)/$trial_output.sdc
puts "spare_trial: wrote $trial_output.odb and $trial_output.sdc"

# Time the result again
read_corner_parasitics $::env(RESULTS_DIR)/$trial_output.odb $trial_output
report_trial_timing after
lassign [pin_slacks $load] setup_after hold_after
puts [format "spare_trial: load %s after, setup %.3f ns, hold %.3f ns (before %.3f and %.3f)" \
  $load_name $setup_after $hold_after $setup_before $hold_before]
report_checks -through [sta::find_pin [$output getName]] -path_delay max -format full_clock_expanded -digits 3
puts "spare_trial: done in [expr {[clock seconds] - $start}] s"
