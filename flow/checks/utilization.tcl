#!/bin/sh
# Core utilization check \
exec env CHECK_ARGUMENTS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

# Usage: flow/checks/utilization.tcl DATABASE
# The outline is sized so that standard cells after the tree and repair,
# with the macros, fill 53% of the core. Fill and decap cells (LEF class
# CORE SPACER) are left out; antenna diodes count as cells.

set limit_pct 53.0
set arguments [split [string trimright $::env(CHECK_ARGUMENTS) "\n"] "\n"]
if {[llength $arguments] != 1} {
  puts "utilization: usage: utilization.tcl DATABASE"
  exit 2
}
set database [lindex $arguments 0]
if {![file readable $database]} {
  puts "utilization: FAIL, cannot read $database"
  exit 1
}
puts "utilization: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "utilization: FAIL, the database has no core area"
  exit 1
}

# Sum the areas by kind
foreach kind {cell macro spacer} {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set kind macro
  } elseif {$type eq "CORE_SPACER"} {
    set kind spacer
  } else {
    set kind cell
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$count(cell) == 0} {
  puts "utilization: FAIL, the database has no standard cells"
  exit 1
}

set utilization [expr {100.0 * ($area(cell) + $area(macro)) / $core_area}]
puts [format "utilization: standard cells %d, %.0f um2" $count(cell) $area(cell)]
puts [format "utilization: macros %d, %.0f um2" $count(macro) $area(macro)]
puts [format "utilization: fill and decap %d, %.0f um2, not counted" $count(spacer) $area(spacer)]
puts [format "utilization: core %.2f x %.2f um, %.0f um2" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
if {$utilization > $limit_pct} {
  puts [format "utilization: FAIL, %.3f%% of the core, limit %.1f%%" $utilization $limit_pct]
  exit 1
}
puts [format "utilization: PASS, %.3f%% of the core, limit %.1f%%" $utilization $limit_pct]
exit 0
