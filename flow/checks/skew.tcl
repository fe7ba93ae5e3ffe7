#!/bin/sh
# Clock skew check \
exec env CHECK_ARGUMENTS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

# Usage: flow/checks/skew.tcl DATABASE [SPEF]
# Without a SPEF, a routed database is extracted and a placed one is
# estimated from placement.

# Release 1.5's targets
set core_register_limit_ns 0.293
set core_macro_limit_ns 0.282
set shift_register_limit_ns 0.253

# The specification's limit, which alone holds the shift clocks at the macros
set shift_macro_limit_ns 0.6

set checks [file dirname [file normalize [info script]]]
set constraints [file join [file dirname $checks] constraints]
set arguments [split [string trimright $::env(CHECK_ARGUMENTS) "\n"] "\n"]
if {[llength $arguments] < 1 || [llength $arguments] > 2} {
  puts "skew: usage: skew.tcl DATABASE \[SPEF\]"
  exit 2
}
lassign $arguments database spef
foreach path [list $database $spef] {
  if {$path ne "" && ![file readable $path]} {
    puts "skew: FAIL, cannot read $path"
    exit 1
  }
}

# Run each mode in a session of its own, so that no constraint of one mode
# stays in force in the next.
if {![info exists ::env(SKEW_MODE)]} {
  set start [clock seconds]
  set failed {}
  foreach mode {func capture shift} {
    set ::env(SKEW_MODE) $mode
    if {[catch {exec openroad -exit -no_init -no_splash -threads 2 [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $mode
    }
  }
  set seconds [expr {[clock seconds] - $start}]
  if {$failed ne ""} {
    puts "skew: FAIL in [join $failed {, }] ($seconds s)"
    exit 1
  }
  puts "skew: PASS in func, capture and shift ($seconds s)"
  exit 0
}
set mode $::env(SKEW_MODE)
set failures {}

# Report one figure against its limit, unrounded
proc judge {name value limit unit} {
  global failures
  if {$value > $limit} {
    lappend failures $name
    set verdict FAIL
  } else {
    set verdict pass
  }
  puts [format "skew: %-44s %8.4f %s, limit %.3f %s  %s" $name $value $unit $limit $unit $verdict]
}

# Latest arrival of the edge that a pin's register or macro takes, from
# that edge at the clock's source
proc latency {pin clock falling} {
  global clock_edges
  if {$falling} {
    set arrival [get_property $pin arrival_max_fall]
  } else {
    set arrival [get_property $pin arrival_max_rise]
  }

  # Read the edges after an arrival: the timer gives a generated clock its
  # waveform only when it times the design.
  if {![info exists clock_edges($clock)]} {
    set clock_edges($clock) [lmap time [[get_clocks $clock] waveform] {expr {$time * 1e9}}]
  }
  return [expr {$arrival - [lindex $clock_edges($clock) [expr {$falling ? 1 : 0}]]}]
}

# Spread of a list of {arrival pin} pairs
proc spread {sinks} {
  set sorted [lsort -real -index 0 $sinks]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  return [list [expr {[lindex $latest 0] - [lindex $earliest 0]}] $earliest $latest]
}

# Register and macro clock pins that a net's clock reaches through buffers,
# inverters, clock gates and multiplexers
proc clock_sinks {net} {
  global seen
  set sinks {}
  set pending [list $net]
  set visited([$net getName]) 1
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      # The database escapes the brackets that the timer's names hold plain.
      set instance [$iterm getInst]
      set name [string map {\\ {}} "[$instance getName]/[[$iterm getMTerm] getName]"]
      if {[info exists seen($name)]} {
        lappend sinks $name
        continue
      }
      foreach output [$instance getITerms] {
        set next [$output getNet]
        if {[$output getIoType] eq "OUTPUT" && $next ne "NULL" && ![info exists visited([$next getName])]} {
          set visited([$next getName]) 1
          lappend pending $next
        }
      }
    }
  }
  return $sinks
}

# Read the slow corner, the database and the mode's constraints
puts "skew: $mode mode, $database"
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $database
read_sdc [file join $constraints $mode.sdc]
set_propagated_clock [all_clocks]

# OpenSTA takes a clock gate whose GATE is held low as a constant, though
# SCE is high in shift. Lift the hold on the functional inputs there, so the
# writer's registers behind such a gate get their shift clock again.
if {$mode eq "shift"} {
  set held {in_valid in_data[*] in_slot[*] in_bin[*] in_last out_ready
    apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  unset_case_analysis [get_ports $held]
}

# Parasitics
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  puts "skew: parasitics from $spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  close [file tempfile extracted .spef]
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  puts "skew: parasitics extracted from the routed wires"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "skew: parasitics estimated from placement"
}

# Sort the clock pins of registers and macros by clock
if {$mode eq "shift"} {
  set judged {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
} else {
  set judged {core_clk}
}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set registers($name) {}
  set macros($name) {}
  foreach pin [all_registers -fall_clock $name -clock_pins] {
    set falling([get_full_name $pin]) 1
  }
}
set unclocked {}
set macro_cells {}
set register_pins [all_registers -clock_pins -edge_triggered]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_memory]} {
    lappend macro_cells $cell
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend register_pins $pin
      }
    }
  }
}
foreach pin $register_pins {
  set name [get_full_name $pin]
  if {[info exists seen($name)]} {
    continue
  }
  set seen($name) 1
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked [list $name [llength $clocks]]
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  set value [latency $pin $clock [info exists falling($name)]]
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    lappend macros($clock) [list $value $name]
  } else {
    lappend registers($clock) [list $value $name]
  }
}

# Every register has one clock. In func and capture the shift clock divider
# alone rests on the stopped test_clk, and the spare registers have their
# clock pins tied low in every mode.
set stray {}
foreach entry $unclocked {
  lassign $entry name count
  if {$count == 0 && [regexp {^spare_c[0-9]+_(dff|icg)[0-9]+/CLK$} $name]} {
    continue
  }
  if {!($mode ne "shift" && $count == 0 && [string match u_shift_clocks.* $name])} {
    lappend stray $entry
  }
}
puts "skew: [llength $register_pins] clock pins of registers and macros, [llength $unclocked] without exactly one clock"
judge "clock pins without one clock" [llength $stray] 0 pins
foreach entry [lrange $stray 0 9] {
  puts "skew:   [lindex $entry 0] has [lindex $entry 1] clocks"
}

# Skew of each clock at its registers and, apart, at its macros
foreach clock $judged {
  if {![info exists registers($clock)] || [llength $registers($clock)] == 0} {
    lappend failures $clock
    puts "skew: FAIL, no register takes $clock"
    continue
  }
  if {$clock eq "core_clk"} {
    set limits [list registers $core_register_limit_ns macros $core_macro_limit_ns]
  } else {
    set limits [list registers $shift_register_limit_ns macros $shift_macro_limit_ns]
  }
  foreach {kind limit} $limits {
    set sinks [set ${kind}($clock)]
    if {[llength $sinks] == 0} {
      puts "skew: $clock reaches no $kind"
      continue
    }
    lassign [spread $sinks] value earliest latest
    judge "$clock at [llength $sinks] [string trimright $kind s] clock pins" $value $limit ns
    set early [expr {[get_property [get_pins [lindex $earliest 1]] arrival_min_rise] - [lindex $clock_edges($clock) 0]}]
    puts [format "skew:   earliest %.3f ns at %s (early arrival %.3f ns)" {*}$earliest $early]
    puts [format "skew:   latest   %.3f ns at %s" {*}$latest]
  }

  # Report the insertion delay at the registers
  set total 0.0
  foreach sink $registers($clock) {
    set total [expr {$total + [lindex $sink 0]}]
  }
  lassign [spread $registers($clock)] value earliest latest
  puts [format "skew: %s insertion delay in %s at the registers: earliest %.3f ns, mean %.3f ns, latest %.3f ns" \
    $clock $mode [lindex $earliest 0] [expr {$total / [llength $registers($clock)]}] [lindex $latest 0]]
}

# Find the APB bridge's registers behind their own multiplexer, which must
# all take core_clk in capture
if {$mode eq "capture"} {
  set apb_multiplexer [[ord::get_db_block] findInst u_apb_clock_mux.u_shift_mux]
  if {$apb_multiplexer eq "NULL"} {
    set behind {}
  } else {
    set behind [clock_sinks [[$apb_multiplexer findITerm X] getNet]]
  }
  foreach sink $registers(core_clk) {
    set on_core([lindex $sink 1]) 1
  }
  set missing {}
  foreach name $behind {
    if {![info exists on_core($name)]} {
      lappend missing $name
    }
  }
  puts "skew: [llength $behind] register clock pins behind u_apb_clock_mux, all judged with core_clk above"
  if {[llength $behind] == 0} {
    lappend failures apb_multiplexer
    puts "skew: FAIL, no register found behind u_apb_clock_mux"
  }
  judge "APB bridge clock pins without core_clk" [llength $missing] 0 pins
  foreach name [lrange $missing 0 9] {
    puts "skew:   $name"
  }
}
foreach clock [lsort [array names registers]] {
  if {[lsearch $judged $clock] < 0 && [llength $registers($clock)] > 0} {
    lassign [spread $registers($clock)] value
    puts [format "skew: %-44s %8.3f ns at %d register clock pins, not judged" $clock $value [llength $registers($clock)]]
  }
}

# Latency of core_clk at the group multiplexers, whose A1 input takes it in
# capture
if {$mode ne "shift"} {
  set input [expr {$mode eq "func" ? "A0" : "A1"}]
  set multiplexers [get_cells -hierarchical *u_core_clock_mux.u_mode_mux]
  if {[llength $multiplexers] != 4} {
    lappend failures multiplexers
    puts "skew: FAIL, [llength $multiplexers] group multiplexers found, not 4"
  }
  if {$mode eq "capture"} {
    lappend multiplexers {*}[get_cells u_apb_clock_mux.u_mode_mux]
  }
  set latencies {}
  foreach cell $multiplexers {
    set name [get_full_name $cell]
    set group_output [string map {u_mode_mux u_shift_mux} $name]/X
    set input_latency [get_property [get_pins $name/$input] arrival_max_rise]
    set output_latency [get_property [get_pins $group_output] arrival_max_rise]
    lappend latencies [list $input_latency $name]
    puts [format "skew: core_clk latency %.3f ns at %s/%s, %.3f ns at %s" $input_latency $name $input $output_latency $group_output]
  }
  if {[llength $latencies] > 0} {
    puts [format "skew: core_clk spread over the multiplexers %.3f ns" [lindex [spread $latencies] 0]]
  }
}

# A macro's clock must not come later than its read registers' clock
if {$mode eq "func"} {
  if {[llength $macro_cells] == 0} {
    lappend failures macros
    puts "skew: FAIL, no macro found"
  }
  foreach cell $macro_cells {
    set name [get_full_name $cell]
    set macro_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    # Take the endpoints' names first: a property query frees the path ends.
    set endpoints {}
    foreach path_end [find_timing_paths -from $cell -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend endpoints [get_full_name [$path_end pin]]
    }
    set readers {}
    foreach endpoint $endpoints {
      set endpoint_pin [get_pins -quiet $endpoint]
      if {$endpoint_pin eq ""} {
        continue
      }
      set reader [get_cells -of_objects $endpoint_pin]
      foreach pin [get_pins -of_objects $reader -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
          lappend readers [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
        }
      }
    }
    if {[llength $readers] == 0} {
      lappend failures "$name readers"
      puts "skew: FAIL, no read register found for $name"
      continue
    }
    set earliest [lindex [lsort -real -index 0 $readers] 0]
    judge "$name/A_CLK after its [llength $readers] readers" \
      [expr {$macro_arrival - [lindex $earliest 0]}] 0.0 ns
    puts [format "skew:   macro %.3f ns, earliest read register %.3f ns at %s" $macro_arrival {*}$earliest]
  }
}

if {$failures ne ""} {
  puts "skew: $mode FAIL ([llength $failures] over the limit or missing)"
  exit 1
}
puts "skew: $mode pass"
exit 0
