# Clock tree balancing procedures

# Shared by the tree stage (clock_balance.tcl), which times on the placement
# estimate, and the routed database's ECO (clock_rebalance.tcl), which times
# on the extraction and leaves the new chains' nets unestimated.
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

# Put a chain of delay cells ahead of a branch's buffer or clock gate, or
# with a final buffer between a net's driver and its loads. The steps are the
# cells' slow-corner delays at a light load.
# Above a macro only buffers go in, since the macro clock taps climb the tree
# through buffers alone.
proc balance_delay {net delay macros loads {location ""}} {
  set block [ord::get_db_block]
  set steps {}

  # Delay a buffer's or clock gate's input rather than its output where the
  # whole branch is delayed, so the branch keeps its own driver and the
  # chain drives one pin, at the steps' own delays.
  set driver [balance_driver $net]
  set driver_input ""
  if {![llength $loads] && $driver ne ""} {
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_} $master]} {
      set driver_input [[$driver getInst] findITerm A]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set driver_input [[$driver getInst] findITerm CLK]
    }
  }
  set left [expr {$driver_input eq "" ? $delay - 0.12e-9 : $delay}]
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
  if {$location eq ""} {
    set location [[$driver getInst] getLocation]
  }
  if {$driver_input ne ""} {
    if {![llength $steps]} {
      return 0
    }
    set loads [list $driver_input]
    set net [$driver_input getNet]
  } else {
    # the chain's last stage drives the branch's own loads
    lappend steps [expr {$macros ? $::env(CLOCK_BALANCE_MACRO_DRIVER) : $::env(CLOCK_BALANCE_DRIVER)}]
  }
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
    set name "${::balance_prefix}_[incr ::balance_count]"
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
      if {$::balance_estimate} {
        estimate_parasitics -placement
      }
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


# Balance in passes, each to the latest register as measured again, until
# the spread is within the tolerance
proc balance_passes {roots clock reference tolerance {passes 3}} {
  set cells 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    lassign [balance_spread $reference $clock] earliest target
    lassign [balance_spread $roots $clock] earliest
    if {$target - $earliest <= $tolerance + $::balance_margin} {
      break
    }
    incr cells [balance_tree $roots $clock $target $tolerance]
    foreach net $roots {
      balance_walk $net
    }
    balance_report "after pass $pass" [lsort -unique [concat $reference $roots]] $clock
  }
  return $cells
}

# The APB registers take core_clk in capture and shift_clk0 in shift through
# one multiplexer, u_apb_clock_mux, whose mode multiplexer's A1 takes core_clk
# and whose shift multiplexer's A1 takes shift_clk0; below it one tree serves
# both modes. The tree is balanced in the mode that needs the smaller delay:
# in capture to the groups' latest core_clk register, in shift to group 0's
# latest shift_clk0 register. The other mode's multiplexer input is then
# delayed by what that mode still lacks, which moves neither the tree nor
# the first mode. Where the tree comes out late in both modes nothing here
# can bring it back, and the report below says so.
proc balance_apb {apb_root group_roots tolerance passes} {
  set block [ord::get_db_block]
  set shift_mux [$block findInst u_apb_clock_mux.u_shift_mux]
  set mode_mux [$block findInst u_apb_clock_mux.u_mode_mux]
  if {$shift_mux eq "NULL" || $mode_mux eq "NULL"} {
    utl::error FLW 945 "No APB clock multiplexer"
  }
  set group0_root [lindex $group_roots 0]
  set modes [dict create \
    core_clk   [list $group_roots [$mode_mux findITerm A1]] \
    shift_clk0 [list [list $group0_root] [$shift_mux findITerm A1]]]
  set gaps {}
  dict for {clock mode} $modes {
    lassign $mode reference
    lassign [balance_spread $reference $clock] earliest target
    set latest [balance_latest $apb_root $clock]
    if {$latest eq ""} {
      utl::error FLW 946 "No $clock arrival at the APB registers"
    }
    lappend gaps [expr {$target - $latest}] $clock
    puts [format "clock_balance: APB tree, %s latest %.3f ns against %.3f ns" \
      $clock [expr {$latest * 1e9}] [expr {$target * 1e9}]]
  }
  set gaps [lsort -real -stride 2 -index 0 $gaps]
  lassign $gaps tree_gap tree_clock input_gap input_clock
  lassign [dict get $modes $tree_clock] tree_reference
  set cells [balance_passes [list $apb_root] $tree_clock $tree_reference $tolerance $passes]

  # then the other mode's multiplexer input, placed at the multiplexer
  lassign [dict get $modes $input_clock] input_reference input_pin
  set location [[$input_pin getInst] getLocation]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    lassign [balance_spread $input_reference $input_clock] earliest target
    set delay [expr {$target - [balance_latest $apb_root $input_clock]}]
    if {$delay <= $tolerance} {
      break
    }
    set inserted [balance_delay [$input_pin getNet] [expr {$delay - $::balance_margin}] 0 [list $input_pin] $location]
    incr cells $inserted
    puts [format "clock_balance: APB %s input delayed by %.3f ns, %d cells" \
      "[[$input_pin getInst] getName]/[[$input_pin getMTerm] getName]" [expr {$delay * 1e9}] $inserted]
    if {$::balance_estimate} {
      estimate_parasitics -placement
    }
    sta::find_timing 1
  }
  dict for {clock mode} $modes {
    lassign $mode reference
    lassign [balance_spread $reference $clock] earliest target
    set latest [balance_latest $apb_root $clock]
    puts [format "clock_balance: APB tree after, %s latest %.3f ns against %.3f ns%s" \
      $clock [expr {$latest * 1e9}] [expr {$target * 1e9}] \
      [expr {$latest - $target > $tolerance ? ", late" : ""}]]
  }
  return $cells
}
