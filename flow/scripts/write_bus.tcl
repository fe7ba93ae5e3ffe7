# Write-bus repeaters by bank group

# Each bit of the writer's data register goes to the write-data register of
# the three banks of one group (architecture, floorplan), which lie side by
# side along the group over about 1,300 um. Left to the repair, these nets
# reached 343 fF against 300 fF at the slow corner (full pass 3). Give every
# bank a buffer of its own beside its write-data register and chain them
# along the group from the middle outward: the writer drives the slot-0
# bank's buffer, each buffer drives its bank's register and the next bank's
# buffer. The trunk from the writer, which sits in the north middle under
# the input pins, across the strip to the slot-0 bank gets repeaters of its
# own, evenly spaced and no step longer than WRITE_BUS_STEP_UM. No hop of
# the bus is then longer than about one bank pitch, whatever the repair does.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(WRITE_BUS_BUFFER)]
if {$master eq "NULL"} {
  utl::error FLW 918 "No master $::env(WRITE_BUS_BUFFER) for the write-bus repeaters"
}
set core [$block getCoreArea]

# Sinks of a net through the buffers that the timing-driven placement's
# repair has put on it, and those buffers
proc write_bus_sinks {net} {
  set sinks {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      lassign [write_bus_sinks [[$inst findITerm X] getNet]] more more_buffers
      lappend sinks {*}$more
      lappend found $inst {*}$more_buffers
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $found]
}

set buffers 0
set trunk 0
set removed 0
set step [expr {round($::env(WRITE_BUS_STEP_UM) * [$block getDbUnitsPerMicron])}]
set bits 0
foreach writer [$block getInsts] {
  if {![regexp {^u_writer\.wr_data\\\[(\d+)\\\]} [$writer getName] -> bit]
      || ![string match "sg13g2_sdf*" [[$writer getMaster] getName]]} {
    continue
  }
  set q [$writer findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    utl::error FLW 919 "[$writer getName] has no Q net"
  }
  set net [$q getNet]
  set rx [expr {$bit / 32}]

  # take off the repair's buffers, so that every sink hangs on the Q net
  lassign [write_bus_sinks $net] sinks old
  foreach inst $old {
    set old_net [[$inst findITerm X] getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
    incr removed
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }

  # the banks' write-data registers on this bit, by slot
  set by_slot [dict create]
  foreach iterm [$net getITerms] {
    if {[regexp {^g_bank\\\[(\d+)\\\]\.u_bank\.macro_data} [[$iterm getInst] getName] -> bank]
        && [[$iterm getMTerm] getName] eq "D"} {
      if {$bank % 4 != $rx} {
        utl::error FLW 920 "write-bus bit $bit reaches bank $bank outside group $rx"
      }
      dict set by_slot [expr {$bank / 4}] [list $bank $iterm]
    }
  }
  if {[dict size $by_slot] != 3} {
    utl::error FLW 921 "write-bus bit $bit reaches [dict size $by_slot] banks, not 3"
  }
  incr bits

  # chain the banks' buffers from slot 0 outward
  set feed $net
  set first ""
  foreach slot [lsort -integer [dict keys $by_slot]] {
    lassign [dict get $by_slot $slot] bank d_pin
    set register [$d_pin getInst]
    set name "wbus_${bank}_[expr {$bit % 32}]"
    set buffer [odb::dbInst_create $block $master $name]
    # a net named as its driver would read as that instance's pin in SPEF
    set out [odb::dbNet_create $block "wbus_net_${bank}_[expr {$bit % 32}]"]
    lassign [$register getLocation] x y
    set x [expr {min([$core xMax] - [$master getWidth], $x + [[$register getMaster] getWidth])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $d_pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $out
    $d_pin connect $out
    set feed $out
    incr buffers
    if {$first eq ""} {
      set first $buffer
    }
  }

  # repeaters on the trunk from the writer across the strip to the slot-0
  # bank, evenly on the line between them, no step longer than the limit
  lassign [$writer getLocation] x0 y0
  lassign [$first getLocation] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($distance / double($step))) - 1}]
  set feed $net
  set a_pin [$first findITerm A]
  for {set k 1} {$k <= $count} {incr k} {
    set name "wbus_trunk_${bit}_$k"
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block "wbus_trunk_net_${bit}_$k"]
    set x [expr {$x0 + ($x1 - $x0) * $k / ($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $k / ($count + 1)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $out
    set feed $out
    incr trunk
  }
  if {$count > 0} {
    $a_pin disconnect
    $a_pin connect $feed
  }
}
if {$bits != 128} {
  utl::error FLW 922 "found $bits write-bus bits, not 128"
}
puts "write_bus: $buffers $::env(WRITE_BUS_BUFFER) repeaters on $bits bits, three banks a bit, $trunk on the trunks, $removed placement buffers taken off"
