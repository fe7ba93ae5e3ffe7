# Port arcs of the timing model against the block

source [file join [file dirname [info script]] .. .. flow handoff corners.tcl]
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_TEST_WORK)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)
set ports $::env(HANDOFF_PORTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Take the model's own constraints: the hand-off SDC without input drivers,
# and in shift mode without the shift clocks. Keep its derates aside.
set source [open [file join $views ${mode}_$corner.sdc] r]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
set clocks {}
set derates {}
foreach command [split $text "\n"] {
  if {[regexp {^\s*create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]} $command -> clock period port]} {
    dict set clocks $clock [list $period $port]
  }
  if {[regexp {^\s*set_timing_derate\s} $command]} {
    lappend derates $command
    continue
  }
  if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_clock_uncertainty)\s} $command]} {
    continue
  }
  if {$mode eq "shift" && [string match {*shift_clk*} $command]} {
    continue
  }
  lappend kept $command
}

# read the block flat, or the model inside a one-instance top
read_lef $platform/lef/sg13g2_tech.lef
if {$side eq "flat"} {
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef
  foreach library [dict get $corners $corner liberty] {
    read_liberty $library
  }
  read_verilog [file join $views moco.v]
  link_design moco
  read_spef [file join $views moco_$corner.spef]
  set constraints [file join $work arcs_${mode}_$corner.sdc]
  set target [open $constraints w]
  puts $target [join $kept "\n"]
  close $target
  read_sdc $constraints
} else {
  read_lef [file join $views moco.lef]
  if {$side eq "model"} {
    read_liberty [file join $views moco_${mode}_$corner.lib]
  } else {
    read_liberty -max [file join $views moco_${mode}_${corner}_late.lib]
    read_liberty -min [file join $views moco_${mode}_${corner}_early.lib]
  }
  read_verilog [file join $work moco_ports.v]
  link_design moco_top
  dict for {clock settings} $clocks {
    lassign $settings period port
    create_clock -name $clock -period $period [get_ports $port]
    set_propagated_clock [get_clocks $clock]
  }
  set_load 0.010 [all_outputs]
}

# Time each port from or to its clock's edge at the port, without
# uncertainty, so that the slack gives the arc
set_clock_uncertainty 0 [all_clocks]
foreach entry $ports {
  lassign $entry port clock
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# Take the worst path of each edge: setup and hold against the clock for an
# input, the latest and earliest clock to output for an output
proc slack {delay edge port} {
  set direction [get_property [get_ports $port] direction]
  set point [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  set paths [find_timing_paths $point [get_ports $port] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc measure {label} {
  global ports clocks results
  foreach entry $ports {
    lassign $entry port clock
    set period [lindex [dict get $clocks $clock] 0]
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    foreach edge {rise fall} {
      set late [slack max $edge $port]
      set early [slack min $edge $port]
      if {$input} {
        set values [list setup [expr {$late eq "" ? "" : $period - $late}] hold [expr {$early eq "" ? "" : -$early}]]
      } else {
        set values [list clock_to_output_max [expr {$late eq "" ? "" : $period - $late}] clock_to_output_min $early]
      }
      foreach {arc value} $values {
        lappend results [list $port $clock $arc $edge $label $value]
      }
    }
  }
}

set results {}
if {![llength $derates]} {
  error "port_arcs: no set_timing_derate in ${mode}_$corner.sdc"
}
if {$side eq "flat"} {
  measure flat
  foreach command $derates {
    eval $command
  }
  measure flat_ocv
} elseif {$side eq "model"} {
  measure model
} else {
  # Apply the derates as a top does, but not to the block, whose late and
  # early arcs carry them already
  foreach command $derates {
    eval $command
  }
  set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
  set_timing_derate -late -cell_delay 1.0 [get_cells u_block]
  measure model_ocv
}
set table [open [file join $work arcs_${mode}_${corner}_$side.tsv] w]
foreach result $results {
  puts $table [join [concat $mode $corner $result] "\t"]
}
close $table
puts "port_arcs: $mode at $corner, $side, [llength $results] arcs measured, derates [join [lmap command $derates { lrange $command 1 end }] {, }]"
