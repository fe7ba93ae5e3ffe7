# Placed block reports

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports

# Time the slow corner with 5% OCV. Clocks are still ideal here, with the
# constraints' uncertainty.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

# worst setup paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/placed_setup_paths.rpt

set summary [open $reports/placed_summary.txt w]
puts $summary "corner slow (1.08 V, 125 C), OCV 5%, ideal clocks, placement parasitics"
puts $summary "constraints [file tail $::env(REPORT_SDC)]"
puts $summary [format "worst setup slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "total negative slack %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "setup violations %d endpoints" [sta::endpoint_violation_count max]]
puts $summary ""

# Summarize the ten worst endpoints: slack, cells on the path, start and end
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lappend worst [list [sta::time_sta_ui [$path_end slack]] $path_end]
}
puts $summary [format "%-8s %-6s %-48s %s" slack cells startpoint endpoint]
foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
  lassign $entry slack path_end
  set cells 0
  set start ""
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_register_clock]} {
      break
    }
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
    set start $pin
  }
  puts $summary [format "%-8.3f %-6d %-48s %s" $slack $cells [get_full_name $start] [get_full_name [$path_end pin]]]
}
puts $summary ""

# utilization and cell count
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary [format "standard cells %d, %.0f um2" $cell_count $cell_area]
puts $summary [format "utilization %.1f%% of %.0f x %.0f um (macros %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $macro_area]

# chain lengths from the stitched chain list
puts $summary ""
set chains [open [file join [file dirname $::env(CHECK_ODB)] scan_chains.txt]]
foreach line [split [read $chains] "\n"] {
  if {[string match "chain *" $line]} {
    puts $summary $line
  }
}
close $chains
close $summary

# layout for the picture
write_def $reports/placed.def
puts "report_placed: reports in $reports"
