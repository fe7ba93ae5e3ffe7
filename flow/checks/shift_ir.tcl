#!/bin/sh
# Static IR drop check \
exec env CHECK_ARGUMENTS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

# Usage: flow/checks/shift_ir.tcl DATABASE [-activity VCD_OR_SAIF] [-scope SCOPE]
#          [-mode shift|func] [-spef SPEF] [-maps FOLDER] [-config TOML]
# The shift workload is build/gate/scan/shift.vcd unless -activity names
# another. Without a readable activity file the drop is still computed and
# mapped from a stand-in activity, and the check fails.

set limit_pct 2.0
set power_factor 1.25
set supply_v 1.08
set checks [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $checks]]
set failures {}

# Report one figure against its limit
proc judge {name value limit unit} {
  global failures
  if {$value > $limit} {
    lappend failures $name
    set verdict FAIL
  } else {
    set verdict pass
  }
  puts [format "shift_ir: %-40s %9.3f %s, limit %.3f %s  %s" $name $value $unit $limit $unit $verdict]
}

# Stop with a failure that leaves no figure
proc give_up {message} {
  puts "shift_ir: FAIL, $message"
  exit 1
}

# Take the value that follows a label in a tool report
proc report_value {report label} {
  if {![regexp -line "^$label\\s*:\\s*(\\S+)" $report -> value] || ![string is double -strict $value]} {
    give_up "no '$label' in the report"
  }
  return $value
}

# Arguments
set usage {shift_ir: usage: shift_ir.tcl DATABASE [-activity FILE] [-scope SCOPE] [-mode shift|func]
  [-spef SPEF] [-maps FOLDER] [-config TOML]}
set arguments [split [string trimright $::env(CHECK_ARGUMENTS) "\n"] "\n"]
set database [lindex $arguments 0]
set options [dict create -mode shift -activity "" -scope "" -spef "" -maps [file join $root build checks] \
  -config [file join $root signoff block.toml]]
foreach {option value} [lrange $arguments 1 end] {
  if {![dict exists $options $option] || $value eq ""} {
    puts $usage
    exit 2
  }
  dict set options $option $value
}
foreach name {mode activity scope spef maps config} {
  set $name [dict get $options -$name]
}
if {$database eq "" || $mode ni {shift func}} {
  puts $usage
  exit 2
}
if {$activity eq "" && $mode eq "shift"} {
  set activity [file join $root build gate scan shift.vcd]
}
foreach path [list $database $spef] {
  if {$path ne "" && ![file readable $path]} {
    give_up "cannot read $path"
  }
}
file mkdir $maps
set start [clock seconds]

# Feed points: the [power] sources of the sign-off configuration
set configuration $config
set parse {
import sys, tomllib
sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]
for net in ("VDD", "VSS"):
    for layer, x, y in sources[net]:
        print(net, layer, float(x), float(y))
}
if {[catch {exec python3 -c $parse $configuration} text]} {
  give_up "no \[power\] sources for VDD and VSS in $configuration ($text)"
}
foreach net {VDD VSS} {
  set feeds($net) {}
}
foreach line [split $text "\n"] {
  lassign $line net layer x y
  if {$layer ne "TopMetal1"} {
    give_up "$net source at $x $y is on $layer, not TopMetal1"
  }
  lappend feeds($net) [list $x $y]
}
foreach net {VDD VSS} {
  if {[llength $feeds($net)] != 6} {
    give_up "[llength $feeds($net)] $net sources in $configuration, not six"
  }
}
puts "shift_ir: $mode workload on $database, feed points from $configuration"

# Read the slow corner, the database and the mode's constraints
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $database
read_sdc [file join $root flow constraints $mode.sdc]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]

# Every feed point lies on a TopMetal1 wire of its net
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    give_up "no net $net"
  }
  foreach point $feeds($net) {
    lassign $point x y
    set on_wire 0
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $topmetal1 && [$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax]
            && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
          set on_wire 1
        }
      }
    }
    if {!$on_wire} {
      give_up "$net source at $x $y um is on no TopMetal1 wire of $net"
    }
  }
}

# Every cell and macro draws its current from the grid
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge "supply pins on no net" [llength $unconnected] 0 pins
foreach name [lrange $unconnected 0 4] {
  puts "shift_ir:   $name"
}

# Parasitics. Take only the platform's set_wire_rc lines, because a
# set_layer_rc would take the place of the grid's resistances.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  puts "shift_ir: parasitics from $spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  close [file tempfile extracted .spef]
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  puts "shift_ir: parasitics extracted from the routed wires"
} else {
  set stream [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  set wire_settings [lsearch -all -inline [split [read $stream] "\n"] "set_wire_rc *"]
  close $stream
  if {[llength $wire_settings] != 2} {
    give_up "no signal and clock set_wire_rc in the platform's setRC.tcl"
  }
  foreach setting $wire_settings {
    eval $setting
  }
  estimate_parasitics -placement
  puts "shift_ir: parasitics estimated from placement"
}

# Activity from the workload's VCD or SAIF
if {$activity ne "" && [file readable $activity]} {
  if {[string match *.saif $activity]} {
    if {$scope eq ""} {
      give_up "a SAIF needs -scope"
    }
    read_saif -scope $scope $activity
  } else {
    # Find the design as the scope that holds scan_en, and of several
    # such scopes (a traced testbench) the one with the most variables.
    if {$scope eq ""} {
      set stream [open $activity]
      set path {}
      set variables [dict create]
      set candidates {}
      while {[gets $stream line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
          {$scope} {lappend path [lindex $fields 2]}
          {$upscope} {set path [lrange $path 0 end-1]}
          {$var} {
            dict incr variables [join $path /]
            if {[lindex $fields 4] eq "scan_en"} {
              lappend candidates [join $path /]
            }
          }
          {$enddefinitions} {break}
        }
      }
      close $stream
      foreach candidate $candidates {
        if {$scope eq "" || [dict get $variables $candidate] > [dict get $variables $scope]} {
          set scope $candidate
        }
      }
      if {$scope eq ""} {
        give_up "no scope with scan_en in $activity"
      }
    }

    # List the cell pins of each net, for the nets the simulation traced
    set connections [file join $maps ir_$mode.connections]
    set stream [open $connections w]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set kind [expr {[llength [$net getBTerms]] > 0 ? "port" : "inner"}]
      puts $stream "[string map {\\ {}} [$net getName]] $kind [join $pins]"
    }
    close $stream
    set pin_activity [file join $maps ir_${mode}_pins.vcd]
    if {[catch {exec python3 [file join $checks vcd_pins.py] $activity $connections $pin_activity $scope} text]} {
      give_up "cannot map $activity to pins ($text)"
    }
    puts "shift_ir: $text"

    # A VCD of another netlist leaves many of this one's nets untraced
    if {![regexp {(\d+) of (\d+) inner nets untraced} $text -> untraced inner_nets] || $inner_nets == 0} {
      give_up "no count of untraced nets from vcd_pins.py"
    }
    judge "nets that the VCD lacks" [expr {100.0 * $untraced / $inner_nets}] 0.1 %
    read_vcd -scope $scope $pin_activity
    file delete $pin_activity
  }
  set source_label "[file tail $activity], scope $scope"

  # The workload must give the activity of nearly every pin
  tee -variable annotation -quiet {report_activity_annotation}
  puts $annotation
  if {![regexp -line {^(?:vcd|saif)\s+(\d+)} $annotation -> annotated]
      || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
    give_up "no counts in the activity annotation report"
  }
  judge "pins without workload activity" [expr {100.0 * $missing / ($annotated + $missing)}] 5.0 %
  set standin 0
} else {
  # Stand-in activity: every register output and input toggles half the
  # time at the mode's register clock, as random data does in shift.
  if {$mode eq "shift"} {
    set density [expr {0.5 / 40.0}]
  } else {
    set density [expr {0.5 / 8.333}]
  }
  set_power_activity -input -density $density
  set_power_activity -pins [all_registers -output_pins] -density $density
  set source_label "stand-in activity, registers and inputs at $density per ns"
  puts "shift_ir: no activity file [expr {$activity eq {} ? {given} : $activity}], using the $source_label"
  set standin 1
}

# Power of the workload
tee -variable power_report -quiet {report_power -digits 6}
puts $power_report
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_w]} {
  give_up "no total in the power report"
}
puts [format "shift_ir: workload power %.2f mW, judged at %.2f times, %.2f mW" \
  [expr {$total_w * 1e3}] $power_factor [expr {$total_w * 1e3 * $power_factor}]]

# Give the grid the kit's sheet and cut resistances. The flow's set_layer_rc
# values are stored in the database and differ from the kit's up to tenfold
# (Metal1 1.37 against 0.135 ohm per square, Via1 2 against 20 ohm per cut).
set kit_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
if {[catch {open $kit_lef} stream]} {
  give_up "cannot read $kit_lef"
}
set layer_name ""
foreach line [split [read $stream] "\n"] {
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[lindex $fields 0] eq "LAYER" && [llength $fields] == 2} {
    set layer_name [lindex $fields 1]
  } elseif {[lindex $fields 0] eq "END"} {
    set layer_name ""
  } elseif {$layer_name ne "" && [lindex $fields 0] eq "RESISTANCE"} {
    set kit_resistance($layer_name) [lindex $fields end-1]
  }
}
close $stream
foreach layer_name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
  if {![info exists kit_resistance($layer_name)]} {
    give_up "no resistance for $layer_name in $kit_lef"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {abs([$layer getResistance] - $kit_resistance($layer_name)) > 1e-6} {
    puts [format "shift_ir: %s resistance %.4g in the database, %.4g in the kit" \
      $layer_name [$layer getResistance] $kit_resistance($layer_name)]
  }
  $layer setResistance $kit_resistance($layer_name)
}

# Drop on each rail from its six feed points. The grid is linear, so the
# drop at the scaled power is the drop at the workload's power times the
# same factor.
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0
set geometry [file join $maps ir_$mode.geometry]
set stream [open $geometry w]
set die [$block getDieArea]
puts $stream [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $stream [format "macro %.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
  }
}
foreach net {VDD VSS} {
  foreach point $feeds($net) {
    puts $stream "source $point"
  }
}
close $stream

foreach net {VDD VSS} {
  set sources [file join $maps ir_${mode}_$net.vsrc]
  set stream [open $sources w]
  set voltage [expr {$net eq "VDD" ? $supply_v : 0.0}]
  foreach point $feeds($net) {
    puts $stream "[lindex $point 0], [lindex $point 1], 1.0, $voltage"
  }
  close $stream
  set voltages [file join $maps ir_${mode}_$net.csv]
  file delete $voltages
  tee -variable ir_report -quiet [list analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages]
  puts $ir_report
  set worst_v [report_value $ir_report "Worstcase IR drop"]
  set grid_w [report_value $ir_report "Total power"]

  # The grid must carry the whole workload's current
  judge "power missing from $net's current" [expr {100.0 * ($total_w - $grid_w) / $total_w}] 1.0 "% missing"

  set drop_mv [expr {$worst_v * 1e3 * $power_factor}]
  puts [format "shift_ir: %s worst drop %.2f mV at the workload's power" $net [expr {$worst_v * 1e3}]]
  judge "$net drop at $power_factor x power" [expr {100.0 * $drop_mv / 1e3 / $supply_v}] $limit_pct %

  # Map of the drop over the die
  set picture [file join $maps ir_${mode}_$net.png]
  file delete $picture
  set title "$net, $mode workload at $power_factor x power ($source_label)"
  if {[catch {exec env QT_QPA_PLATFORM=offscreen klayout -zz -r [file join $checks ir_map.py] \
      -rd voltages=$voltages -rd geometry=$geometry -rd picture=$picture -rd title=$title \
      -rd supply=$supply_v -rd scale=$power_factor -rd limit_pct=$limit_pct \
      -rd ground=[expr {$net eq "VSS"}]} text] || ![file exists $picture]} {
    give_up "no map of $net ($text)"
  }
  puts "shift_ir: [lindex [split $text \n] end]"
}

if {$standin} {
  lappend failures activity
  puts "shift_ir: FAIL, the drop rests on a stand-in activity, not on the workload"
}
set seconds [expr {[clock seconds] - $start}]
if {$failures ne ""} {
  puts "shift_ir: FAIL ([join $failures {, }]), $seconds s"
  exit 1
}
puts "shift_ir: PASS, both rails within $limit_pct% at $power_factor times the $mode workload's power, $seconds s"
exit 0
