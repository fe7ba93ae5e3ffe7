# Clock paths of core_clk

set database $::env(CHAIN_DB)
set spef $::env(CHAIN_SPEF)
set out $::env(CHAIN_OUT)
set repository [file normalize [file join [file dirname [info script]] .. ..]]
file mkdir $out

# Read the slow corner, the database and the func constraints
puts "clock_chains: reading $database"
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $database
read_sdc $repository/flow/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "clock_chains: parasitics from $spef"
sta::find_timing 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_of {inst term} {
  return [sta::find_pin "[$inst getName]/$term"]
}

# latest rise of core_clk at a pin, from the timer's path tags
proc core_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ core_clk \^} [$path tag]]} {
        continue
      }
      set time [$path arrival]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

proc ns {time} {
  if {$time eq ""} {
    return "-"
  }
  return [format %.4f [expr {$time * 1e9}]]
}

# Clock input and output of a cell that passes the clock on
proc through_pins {master} {
  if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master]} {
    return {A {X Y}}
  }
  if {[regexp {^sg13g2_s?lgcp_} $master]} {
    return {CLK GCLK}
  }
  if {[regexp {^sg13g2_mux2_} $master]} {
    return {{A0 A1} X}
  }
  return {}
}

set cells [open $out/cells.tsv w]
puts $cells "instance\tcell\tparent\tinput\tdepth\tarrival_in_ns\tarrival_out_ns\tfanout\tx_um\ty_um"
set sinks [open $out/sinks.tsv w]
puts $sinks "pin\tinstance\tcell\tdriver\tclocks\tfalling\tarrival_ns\tx_um\ty_um"

# Falling-edge registers take the fall arrival
foreach pin [all_registers -fall_clock core_clk -clock_pins] {
  set falling([get_full_name $pin]) 1
}

# Walk core_clk from its port, breadth first
set port [$block findBTerm core_clk]
set pending [list [list [$port getNet] port 0]]
set cell_count 0
set sink_count 0
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net parent depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_antenna*" $master] || [string match "sg13g2_fill*" $master]} {
      continue
    }
    set term [[$iterm getMTerm] getName]
    set pin [pin_of $inst $term]
    set is_block [expr {[[$inst getMaster] getType] eq "BLOCK"}]
    set through [through_pins $master]
    lassign [$inst getLocation] x y
    set x [format %.1f [expr {double($x) / $dbu}]]
    set y [format %.1f [expr {double($y) / $dbu}]]

    # a register or macro clock pin ends the path
    if {![llength $through] && ($is_block || ($pin ne "NULL" && [get_property $pin is_register_clock]))} {
      set name [string map {\\ {}} "[$inst getName]/$term"]
      set clocks [lsort [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
      if {[info exists falling($name)]} {
        set time [get_property $pin arrival_max_fall]
        set fall 1
      } else {
        set time [core_arrival $pin]
        set fall 0
      }
      puts $sinks [join [list $name [string map {\\ {}} [$inst getName]] $master $parent [join $clocks ,] $fall [ns $time] $x $y] \t]
      incr sink_count
      continue
    }

    # a cell that passes the clock on, from its clock input only
    if {![llength $through]} {
      continue
    }
    lassign $through inputs outputs
    if {[lsearch -exact $inputs $term] < 0} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    set output_net ""
    set output_name ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set output_net [$candidate getNet]
        set output_name [[$candidate getMTerm] getName]
      }
    }
    if {$output_net eq ""} {
      continue
    }
    set fanout 0
    foreach load [$output_net getITerms] {
      if {[$load isInputSignal]} {
        incr fanout
      }
    }
    set time_in [core_arrival $pin]
    set time_out [core_arrival [pin_of $inst $output_name]]
    puts $cells [join [list $name $master $parent $term [expr {$depth + 1}] [ns $time_in] [ns $time_out] $fanout $x $y] \t]
    incr cell_count
    lappend pending [list $output_net $name [expr {$depth + 1}]]
  }
}
close $cells
close $sinks
puts "clock_chains: $cell_count cells and $sink_count clock pins below core_clk, tables in $out"
