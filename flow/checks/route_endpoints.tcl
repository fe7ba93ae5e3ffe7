#!/bin/sh
# Worst endpoints of a database, estimated or extracted \
exec env CHECK_ARGUMENTS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 4 "$0"

# Usage: flow/checks/route_endpoints.tcl DATABASE SDC OUT.tsv COUNT [SLOW.spef FAST.spef]
# Without SPEF files the parasitics are estimated from the global routes
# with the flow's corner RC (corner_rc.tcl, as the flow's stages load it);
# with them, they are read from the extraction. Writes the worst COUNT
# setup endpoints of the slow corner and hold endpoints of the fast corner,
# as report_endpoints.tcl does, for compare_endpoints.py.
set arguments [split [string trimright $::env(CHECK_ARGUMENTS) "\n"] "\n"]
if {[llength $arguments] != 4 && [llength $arguments] != 6} {
  puts "route_endpoints: usage: route_endpoints.tcl DATABASE SDC OUT.tsv COUNT \[SLOW.spef FAST.spef\]"
  exit 2
}
lassign $arguments database sdc out count slow_spef fast_spef
set flow [file normalize [file join [file dirname [info script]] ..]]
foreach name {CORNERS SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR RC_CAP_FACTOR_SLOW RC_CAP_FACTOR_FAST} {
  if {![info exists ::env($name)]} {
    puts "route_endpoints: FAIL, $name is not set (run it from flow/Makefile's environment)"
    exit 1
  }
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $database
read_sdc $sdc
if {$slow_spef eq ""} {
  source $flow/scripts/corner_rc.tcl
  estimate_parasitics -global_routing
} else {
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
}
source $flow/scripts/report_endpoints.tcl
report_endpoints $out $count
