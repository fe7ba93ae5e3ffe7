# Clock tree balancing

# The tree builder runs with -no_insertion_delay, so its own latency balancer
# stays off. That balancer lost the arrival of many registers behind the clock
# gates (CTS-0179) and padded the wrong branches, which left 1.7 ns of skew.
# Here each branch is delayed from the timer's own arrivals instead, top down
# from the group multiplexers, until every register is within the tolerance
# of the latest one.
set block [ord::get_db_block]

proc balance_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# latest rise of one clock at a pin, or "" where the clock does not reach
proc balance_arrival {iterm clock} {
  set latest ""
  foreach vertex [[balance_pin $iterm] vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ \\S+ \\S+ $clock \\^" [$path tag]]} {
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

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Record the tree below a net: the nets that its buffers, gates and
# multiplexers drive, its register clock pins and its macro clock pins.
proc balance_walk {net} {
  global balance_children balance_registers balance_macros balance_direct
  set balance_children($net) {}
  set balance_direct($net) {}
  set balance_registers($net) {}
  set balance_macros($net) 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      incr balance_macros($net)
      continue
    }
    set output ""
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9]|slgcp|lgcp|mux2)_} $master]} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output [$candidate getNet]
        }
      }
    }
    if {$output ne ""} {
      lappend balance_children($net) $output
      balance_walk $output
      lappend balance_registers($net) {*}$balance_registers($output)
      incr balance_macros($net) $balance_macros($output)
    } elseif {[get_property [balance_pin $iterm] is_register_clock]} {
      lappend balance_registers($net) $iterm
      lappend balance_direct($net) $iterm
    }
  }
}

proc balance_latest {net clock} {
  global balance_registers
  set latest ""
  foreach iterm $balance_registers($net) {
    set time [balance_arrival $iterm $clock]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}

# Put a chain of delay cells and a final buffer between a net's driver and
# its loads. The steps are the cells' slow-corner delays at a light load.
# Above a macro only buffers go in, since the macro clock taps climb the tree
# through buffers alone.
proc balance_delay {net delay macros loads} {
  set block [ord::get_db_block]
  set steps {}
  set left [expr {$delay - 0.12e-9}]
  if {!$macros} {
    foreach {cell step} {sg13g2_dlygate4sd3_1 0.62e-9 sg13g2_dlygate4sd2_1 0.34e-9 sg13g2_dlygate4sd1_1 0.25e-9} {
      while {$left >= $step} {
        lappend steps $cell
        set left [expr {$left - $step}]
      }
    }
  }
  while {$left >= 0.07e-9} {
    lappend steps sg13g2_buf_2
    set left [expr {$left - 0.14e-9}]
  }
  lappend steps sg13g2_buf_16

  set driver [balance_driver $net]
  set location [[$driver getInst] getLocation]
  if {![llength $loads]} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }

  # build the chain from the driver side and hand the loads to its end
  set input_net $net
  foreach cell $steps {
    set name "clkbalance_[incr ::balance_count]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block "${name}_net"]
    $output_net setSigType CLOCK
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $output_net
      }
    }
    set input_net $output_net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  return [llength $steps]
}

# Delay every branch below the roots top down, one level of the tree at a
# time, with the parasitics estimated again after each level. Registers that
# hang on a net beside deeper branches are delayed apart, one level later.
proc balance_tree {roots clock target tolerance} {
  global balance_children balance_registers balance_macros balance_direct
  set level {}
  foreach net $roots {
    lappend level [list $net {}]
  }
  set depth 0
  set cells 0
  while {[llength $level]} {
    set inserted 0
    set next {}
    foreach item $level {
      lassign $item net registers
      if {[llength $registers]} {
        set latest ""
        foreach iterm $registers {
          set time [balance_arrival $iterm $clock]
          if {$time ne "" && ($latest eq "" || $time > $latest)} {
            set latest $time
          }
        }
        set current [[lindex $registers 0] getNet]
        set macros 0
      } else {
        set latest [balance_latest $net $clock]
        set current $net
        set macros $balance_macros($net)
      }
      if {$latest eq ""} {
        continue
      }
      set delay [expr {$target - $latest}]
      if {$delay > $tolerance} {
        set delay [expr {$delay - $::balance_margin}]
        incr cells [balance_delay $current $delay $macros $registers]
        incr inserted
      }
      if {![llength $registers]} {
        foreach child $balance_children($net) {
          lappend next [list $child {}]
        }
        if {[llength $balance_children($net)] && [llength $balance_direct($net)]} {
          lappend next [list $net $balance_direct($net)]
        }
      }
    }
    if {$inserted} {
      estimate_parasitics -placement
      sta::find_timing 1
    }
    puts [format "clock_balance: %s level %d, %d of %d branches delayed" $clock $depth $inserted [llength $level]]
    set level $next
    incr depth
  }
  return $cells
}

proc balance_spread {roots clock} {
  global balance_registers
  set times {}
  foreach net $roots {
    foreach iterm $balance_registers($net) {
      set time [balance_arrival $iterm $clock]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  if {![llength $times]} {
    utl::error FLW 942 "No $clock arrival at the registers of the clock tree"
  }
  set times [lsort -real $times]
  return [list [lindex $times 0] [lindex $times end] [llength $times]]
}

proc balance_report {label roots clock} {
  lassign [balance_spread $roots $clock] earliest latest count
  puts [format "clock_balance: %s, %s from %.3f to %.3f ns at %d registers, spread %.3f ns" \
    $label $clock [expr {$earliest * 1e9}] [expr {$latest * 1e9}] $count [expr {($latest - $earliest) * 1e9}]]
}

# Find the group trees and the APB tree
set group_roots {}
for {set group 0} {$group < $::env(SCAN_GROUPS)} {incr group} {
  set mux [$block findInst "g_core_clock\\\[$group\\\].u_core_clock_mux.u_shift_mux"]
  if {$mux eq "NULL"} {
    utl::error FLW 941 "No clock multiplexer for group $group"
  }
  lappend group_roots [[$mux findITerm X] getNet]
}
set apb_root [[[$block findInst u_apb_clock_mux.u_shift_mux] findITerm X] getNet]
foreach net [concat $group_roots [list $apb_root]] {
  balance_walk $net
}
set ::balance_count 0
estimate_parasitics -placement
sta::find_timing 1
balance_report before $group_roots core_clk

# Balance core_clk over the four groups to its latest register. The groups
# share their trees with the shift clocks, so this balances each shift group
# as well. A branch is delayed only when it is early by more than the
# tolerance, and then to just short of the latest register, since a delay
# chain may come out a little longer than planned.
set tolerance [expr {$::env(CLOCK_BALANCE_TOLERANCE_NS) * 1e-9}]
set ::balance_margin 0.05e-9
lassign [balance_spread $group_roots core_clk] earliest target
set cells [balance_tree $group_roots core_clk $target $tolerance]
balance_report after $group_roots core_clk

# In shift the APB registers take shift_clk0 with group 0, through their
# own multiplexer at the west end. Delay their tree to group 0's latest
# shift_clk0 arrival.
set group0_root [lindex $group_roots 0]
lassign [balance_spread [list $group0_root] shift_clk0] earliest target
incr cells [balance_tree [list $apb_root] shift_clk0 $target $tolerance]
balance_report after [list $group0_root $apb_root] shift_clk0

# Bring every macro to one arrival just ahead of the earliest register. The
# macro trees are short, so most macros came out over half a nanosecond
# ahead, while a macro below a delayed branch came out late, and their spread
# alone broke the skew limit. A late macro first climbs its tree through
# buffers, never past its clock gate, and an early one is then delayed.
set lead [expr {$::env(MACRO_CLOCK_LEAD_NS) * 1e-9}]
lassign [balance_spread $group_roots core_clk] earliest latest
set macro_target [expr {$earliest - $lead - $::balance_margin}]
set macros {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] eq "BLOCK"} {
    lappend macros $macro
  }
}
set climbed 0
foreach macro $macros {
  set clock_pin [$macro findITerm A_CLK]

  # join the BIST clock pin, which the tree builder clustered apart
  set bist_pin [$macro findITerm A_BIST_CLK]
  if {[$bist_pin getNet] ne [$clock_pin getNet]} {
    $bist_pin disconnect
    $bist_pin connect [$clock_pin getNet]
  }

  set net [$clock_pin getNet]
  set time [balance_arrival $clock_pin core_clk]
  if {$time eq ""} {
    utl::error FLW 943 "No core_clk arrival at [$macro getName]/A_CLK"
  }
  while {$time > $macro_target} {
    set driver [balance_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate4sd[0-9])_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set time [balance_arrival $input core_clk]
  }
  if {$net ne [$clock_pin getNet]} {
    foreach name {A_CLK A_BIST_CLK} {
      set pin [$macro findITerm $name]
      $pin disconnect
      $pin connect $net
    }
    incr climbed
  }
}
if {$climbed} {
  estimate_parasitics -placement
  sta::find_timing 1
}
foreach macro $macros {
  set clock_pin [$macro findITerm A_CLK]
  set delay [expr {$macro_target - [balance_arrival $clock_pin core_clk]}]
  if {$delay > $::balance_margin} {
    set loads [list $clock_pin [$macro findITerm A_BIST_CLK]]
    incr cells [balance_delay [$clock_pin getNet] $delay 1 $loads]
  }
}
estimate_parasitics -placement
sta::find_timing 1
set macro_times {}
foreach macro $macros {
  lappend macro_times [balance_arrival [$macro findITerm A_CLK] core_clk]
}
set macro_times [lsort -real $macro_times]
puts [format "clock_balance: %d macros moved up, macros at %.3f to %.3f ns against %.3f ns planned" \
  $climbed [expr {[lindex $macro_times 0] * 1e9}] [expr {[lindex $macro_times end] * 1e9}] [expr {$macro_target * 1e9}]]
puts "clock_balance: $cells cells inserted"

# legalize the new cells
detailed_placement
global_connect
estimate_parasitics -placement
