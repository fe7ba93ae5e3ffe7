#!/bin/sh
# Hold buffer area check \
exec env CHECK_ARGUMENTS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

# Usage: flow/checks/hold_buffers.tcl DATABASE
# A hold buffer is an instance that repair_timing -hold made, which it names
# hold<N>, or any other instance of a delay cell (sg13g2_dlygate4sd*), since
# only hold fixing uses them, in the flow or by insert_buffer in an ECO.
# Standard-cell area leaves out macros, fill and decap.

set limit_pct 8.0
set arguments [split [string trimright $::env(CHECK_ARGUMENTS) "\n"] "\n"]
if {[llength $arguments] != 1} {
  puts "hold_buffers: usage: hold_buffers.tcl DATABASE"
  exit 2
}
set database [lindex $arguments 0]
if {![file readable $database]} {
  puts "hold_buffers: FAIL, cannot read $database"
  exit 1
}
puts "hold_buffers: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count signal pins of a master by direction
proc signal_pins {master direction} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      incr count
    }
  }
  return $count
}

# Sort the standard cells
set cell_area 0.0
set cell_count 0
foreach kind {named delay} {
  set count($kind) 0
  set area($kind) 0.0
}
set masters {}
set strange {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_SPACER}} {
    continue
  }
  set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $inst_area}]
  incr cell_count
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set kind named
  } elseif {[string match sg13g2_dlygate4sd* [$master getName]]} {
    set kind delay
  } else {
    continue
  }
  if {[signal_pins $master INPUT] != 1 || [signal_pins $master OUTPUT] != 1} {
    lappend strange "[$inst getName] ([$master getName])"
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $inst_area}]
  dict incr masters [$master getName]
}
if {$cell_count == 0} {
  puts "hold_buffers: FAIL, the database has no standard cells"
  exit 1
}

# A hold name on anything but a buffer means the names are not the resizer's
if {$strange ne ""} {
  puts "hold_buffers: FAIL, [llength $strange] hold instances are not buffers: [lrange $strange 0 4]"
  exit 1
}

set hold_area [expr {$area(named) + $area(delay)}]
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: standard cells %d, %.0f um2" $cell_count $cell_area]
puts [format "hold_buffers: hold<N> instances %d, %.0f um2" $count(named) $area(named)]
puts [format "hold_buffers: other delay cells %d, %.0f um2" $count(delay) $area(delay)]
dict for {name number} $masters {
  puts "hold_buffers:   $number x $name"
}
if {$share > $limit_pct} {
  puts [format "hold_buffers: FAIL, %.0f um2 is %.2f%% of the standard-cell area, limit %.1f%%" $hold_area $share $limit_pct]
  exit 1
}
puts [format "hold_buffers: PASS, %.0f um2 is %.2f%% of the standard-cell area, limit %.1f%%" $hold_area $share $limit_pct]
exit 0
