# Arrivals of core_clk along the clock tree, as an estimate or an extraction
# gives them (runs/clock-skew.rst)
#
# Usage: ARRIVALS_DB=DB ARRIVALS_OUT=TSV [ARRIVALS_SPEF=SPEF] [ARRIVALS_CLOCK_RC=TCL]
#        openroad -exit -no_init clock_arrivals.tcl
# Without a SPEF the placement estimate is taken, with the platform's RC, the
# flow's fitted layer and wire RC over it and ARRIVALS_CLOCK_RC last, at the
# nominal capacitance. From every register and macro clock pin the walk goes
# up to the clock port through each driver's inputs. Each line: kind (R for a
# sink, I for a cell input, O for a driver output), pin, latest core_clk rise
# in ns, net, the net's driver, master, x and y in database units.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ARRIVALS_DB)
read_sdc [file join $flow_dir constraints func.sdc]
set_propagated_clock [all_clocks]
if {[info exists ::env(ARRIVALS_SPEF)] && $::env(ARRIVALS_SPEF) ne ""} {
  read_spef $::env(ARRIVALS_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  source [file join $flow_dir scripts layer_rc.tcl]
  if {[info exists ::env(ARRIVALS_CLOCK_RC)]} {
    eval $::env(ARRIVALS_CLOCK_RC)
  }
  estimate_parasitics -placement
}
sta::find_timing 1

proc core_clk_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ core_clk \^} [$path tag]]} {
        set time [$path arrival]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
  }
  return $latest
}

set block [ord::get_db_block]
set todo {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  lappend todo [get_full_name $pin]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend todo [$inst getName]/A_CLK
  }
}
set out [open $::env(ARRIVALS_OUT) w]
set seen [dict create]
set lines 0
while {[llength $todo]} {
  set name [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set pin [sta::find_pin $name]
  set iterm [$block findITerm $name]
  if {$pin eq "NULL" || $iterm eq "NULL"} {
    continue
  }
  set time [core_clk_arrival $pin]
  if {$time eq ""} {
    continue
  }
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    set kind O
  } elseif {[get_property $pin is_register_clock] || [[$inst getMaster] getType] eq "BLOCK"} {
    set kind R
  } else {
    set kind I
  }
  set net [$iterm getNet]
  set driver ""
  if {$kind eq "O"} {
    set driver [$inst getName]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend todo [$inst getName]/[[$input getMTerm] getName]
      }
    }
  } else {
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [[$candidate getInst] getName]
        lappend todo $driver/[[$candidate getMTerm] getName]
      }
    }
  }
  lassign [$inst getLocation] x y
  puts $out [join [list $kind $name [format %.4f [expr {$time * 1e9}]] [$net getName] $driver [[$inst getMaster] getName] $x $y] "\t"]
  incr lines
}
close $out
if {$lines == 0} {
  utl::error FLW 950 "clock_arrivals: no core_clk arrival found"
}
puts "clock_arrivals: $lines pins written to $::env(ARRIVALS_OUT)"
