#!/bin/sh
# Write-bus repeater check \
exec env CHECK_ARGUMENTS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

# Usage: flow/checks/write_bus.tcl DATABASE
# Each bank's write-data register (g_bank[v].u_bank.macro_data[b]) must be
# fed from the writer's register wr_data[32 * (v % 4) + b] through the chain
# of write-bus repeaters that write_bus.tcl builds: the bank's own wbus_v_b
# buffer, and those of the banks before it in its group. Any buffer or
# delay cell that a repair added in between is followed. No hop on the way,
# from a driver pin to the next pin of the path (Manhattan distance), may
# be longer than the limit, so the check fails where the trunk is left
# unbuffered or a repair or an ECO has undone the chain. Loads of the
# writer's register off the path (the correlator's sample, the next scan
# register) are not the bus's and are not measured.

set limit_um 600.0
set arguments [split [string trimright $::env(CHECK_ARGUMENTS) "\n"] "\n"]
if {[llength $arguments] != 1} {
  puts "write_bus: usage: write_bus.tcl DATABASE"
  exit 2
}
set database [lindex $arguments 0]
if {![file readable $database]} {
  puts "write_bus: FAIL, cannot read $database"
  exit 1
}
puts "write_bus: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

set failures 0
set registers 0
set widest 0.0
set widest_net ""
foreach register [$block getInsts] {
  if {![regexp {^g_bank\\\[(\d+)\\\]\.u_bank\.macro_data\\\[(\d+)\\\]} [$register getName] -> bank bit]
      || ![string match "sg13g2_sdf*" [[$register getMaster] getName]]} {
    continue
  }
  incr registers
  set expected_writer "u_writer.wr_data\\\[[expr {32 * ($bank % 4) + $bit}]\\\]"
  set slot [expr {$bank / 4}]

  # walk back from D through buffers and delay cells to the writer
  set pin [$register findITerm D]
  set repeaters {}
  set source ""
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      break
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$pin getAvgXY] found px py
    set hop [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
    if {$hop > $widest} {
      set widest $hop
      set widest_net [[$pin getNet] getName]
    }
    if {$hop > $limit_um} {
      puts "write_bus: FAIL, [$register getName]: hop of [format %.0f $hop] um on net [[$pin getNet] getName]"
      incr failures
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
      if {[regexp {^wbus_(\d+)_(\d+)$} [$inst getName] -> from from_bit]} {
        lappend repeaters $from
      }
      set pin [$inst findITerm A]
      continue
    }
    set source [$inst getName]
    break
  }
  if {[string first "${expected_writer}\$" $source] != 0} {
    puts "write_bus: FAIL, [$register getName] is fed from '$source', not $expected_writer"
    incr failures
    continue
  }
  set expected {}
  for {set s $slot} {$s >= 0} {incr s -1} {
    lappend expected [expr {4 * $s + $bank % 4}]
  }
  if {$repeaters ne $expected} {
    puts "write_bus: FAIL, [$register getName] passes repeaters of banks {$repeaters}, not {$expected}"
    incr failures
  }
}
if {$registers != 384} {
  puts "write_bus: FAIL, found $registers bank write-data registers, not 384"
  exit 1
}
puts "write_bus: $registers write-data registers, longest hop on the way [format %.0f $widest] um (net $widest_net), limit $limit_um um"
if {$failures > 0} {
  puts "write_bus: FAIL, $failures faults"
  exit 1
}
puts "write_bus: PASS"
