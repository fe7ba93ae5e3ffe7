# Netlist, parasitics and constraints read-back

source [file join [file dirname [info script]] .. .. flow handoff corners.tcl]
set views $::env(HANDOFF_VIEWS)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# read the netlist at the corner
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef
foreach library [dict get $corners $corner liberty] {
  read_liberty $library
}
read_verilog [file join $views moco.v]
link_design moco
puts "timing: $mode at $corner, [llength [get_cells *]] instances linked"

# Annotate every net from the corner's SPEF
read_spef [file join $views moco_$corner.spef]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] \
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  puts "timing: FAIL, unparsed annotation report"
  exit 1
}

# Accept only unannotated drivers whose net has no load: the tree's dummy
# loads and the unread apb_penable
set loaded {}
set unloaded 0
foreach line [split $report "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads {}
  if {$net ni {"" NULL}} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
if {$unloaded + [llength $loaded] != $unannotated} {
  puts "timing: FAIL, [expr {$unloaded + [llength $loaded]}] of $unannotated unannotated drivers parsed"
  exit 1
}
puts "timing: moco_$corner.spef, $unannotated unannotated drivers ($unloaded without a load), $partial partially annotated"
if {[llength $loaded] || $partial} {
  puts "timing: FAIL, loaded nets without parasitics: [lrange $loaded 0 9]"
  exit 1
}

# Read the constraints alone. The log from here on must hold no STA
# warning, such as a name that matches nothing.
puts "timing: reading ${mode}_$corner.sdc"
read_sdc [file join $views ${mode}_$corner.sdc]
puts "timing: constraints read, [llength [all_clocks]] clocks: [join [lmap clock [all_clocks] {get_name $clock}] {, }]"

# report the worst slack as a figure for the record
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "timing: %s %s worst setup slack %.4f ns, hold %.4f ns" $mode $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
