# Group multiplexer placement

# Put each group's clock multiplexers at the centroid of the registers and
# macros that they clock, so that the tree builder's H-tree on core_clk ends
# at the groups' centres. The floorplan leaves them at the west end with the
# shift clock divider.
set block [ord::get_db_block]

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_slgcp_*" $master] || [string match "sg13g2_buf_*" $master]} {
      set output [expr {[string match "sg13g2_slgcp_*" $master] ? "GCLK" : "X"}]
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[clock_sinks $next]
      }
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}

for {set group 0} {$group < $::env(SCAN_GROUPS)} {incr group} {
  set prefix "g_core_clock\\\[$group\\\].u_core_clock_mux"
  set mux [$block findInst "$prefix.u_shift_mux"]
  if {$mux eq "NULL"} {
    utl::error FLW 921 "No clock multiplexer for group $group"
  }

  # centroid of the group's sinks
  set sinks [clock_sinks [[$mux findITerm X] getNet]]
  set x_sum 0
  set y_sum 0
  foreach inst $sinks {
    set box [$inst getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x_sum / [llength $sinks]}]
  set y [expr {$y_sum / [llength $sinks]}]

  # move the multiplexer and its select gate there
  foreach name {u_mode_mux u_shift_select u_shift_mux} {
    set inst [$block findInst "$prefix.$name"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "clock_place: group %d multiplexer at %.1f %.1f um, %d sinks" \
    $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $sinks]]
}

detailed_placement
check_placement -verbose
