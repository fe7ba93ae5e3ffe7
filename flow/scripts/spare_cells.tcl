# Spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_4_floorplan_pdn.odb 2_1_floorplan.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

# Cluster mix, two rows of cells, each input on one of four tie cells of
# its own. A tie cell drives eight inputs at most, the kit's fanout limit.
set mix {
  0 lo0   sg13g2_tielo     {}
  0 hi0   sg13g2_tiehi     {}
  0 dff0  sg13g2_sdfrbpq_1 {CLK lo0 D lo0 SCD lo0 SCE lo0 RESET_B hi0}
  0 nand0 sg13g2_nand2_1   {A lo0 B lo0}
  0 nand1 sg13g2_nand2_1   {A lo0 B lo0}
  0 nor0  sg13g2_nor2_1    {A hi0 B hi0}
  0 aoi1  sg13g2_a22oi_1   {A1 hi0 A2 hi0 B1 hi0 B2 hi0}
  1 lo1   sg13g2_tielo     {}
  1 hi1   sg13g2_tiehi     {}
  1 icg0  sg13g2_slgcp_1   {CLK lo1 GATE lo1 SCE lo1}
  1 inv0  sg13g2_inv_1     {A lo1}
  1 inv1  sg13g2_inv_1     {A lo1}
  1 xnor0 sg13g2_xnor2_1   {A lo1 B lo1}
  1 buf0  sg13g2_buf_2     {A lo1}
  1 nand2 sg13g2_nand3_1   {A hi1 B hi1 C hi1}
  1 oai0  sg13g2_o21ai_1   {A1 hi1 A2 hi1 B1 hi1}
  1 aoi0  sg13g2_a21oi_1   {A1 hi1 A2 hi1 B1 hi0}
}
set tie_pins {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

# Find the band between the bank rows and the middle window
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getBBox]
  }
}
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low [$core yMin]
set band_high [$core yMax]
set west_end [$core xMin]
set east_start [$core xMax]
foreach box $macros {
  if {[$box yMin] < $middle_y} {
    set band_low [expr {max($band_low, [$box yMax] + $halo)}]
  } else {
    set band_high [expr {min($band_high, [$box yMin] - $halo)}]
  }
  if {[$box xMax] < $middle_x} {
    set west_end [expr {max($west_end, [$box xMax])}]
  } else {
    set east_start [expr {min($east_start, [$box xMin])}]
  }
}

# Place cluster centres: columns at the spare pitch over the whole core,
# two rows in the band, and one row in each half of the middle window above
# and below it
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set step [expr {double([$core dx]) / $columns}]
set band_quarter [expr {($band_high - $band_low) / 4}]
set window_margin [expr {round(20 * $dbu)}]
set centres {}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {round([$core xMin] + ($column + 0.5) * $step)}]
  lappend centres [list $x [expr {$band_low + $band_quarter}]]
  lappend centres [list $x [expr {$band_high - $band_quarter}]]
  if {$x > $west_end + $window_margin && $x < $east_start - $window_margin} {
    lappend centres [list $x [expr {([$core yMin] + $band_low) / 2}]]
    lappend centres [list $x [expr {($band_high + [$core yMax]) / 2}]]
  }
}

# Find the row under a point
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  utl::error FLW 960 "No row at y = $y"
}

# Collect the placed cells and keep-outs, which the clusters must miss
set ::obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    set box [$inst getBBox]
    lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "a keep-out"]
}

proc overlaps {x1 y1 x2 y2} {
  foreach obstacle $::obstacles {
    lassign $obstacle ox1 oy1 ox2 oy2 name
    if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
      return $name
    }
  }
  return ""
}

# Create, tie and fix each cluster. Cells stand one site apart to leave
# pin access for the metal change that takes them. A tie net takes its cell's
# name with _net, since a netlist cannot hold a wire and a cell of one name.
set count 0
set area 0.0
set index 0
foreach centre [lsort -integer -index 1 [lsort -integer -index 0 $centres]] {
  lassign $centre cx cy
  set prefix [format "spare_c%02d" $index]
  set rows [list [row_at $cy] [row_at [expr {$cy + $row_height}]]]
  set width(0) 0
  set width(1) 0
  foreach {line name master_name pins} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 961 "No master $master_name"
    }
    set width($line) [expr {$width($line) + [$master getWidth] + $site_width}]
  }
  set next(0) [expr {[$core xMin] + (($cx - $width(0) / 2 - [$core xMin]) / $site_width) * $site_width}]
  set next(1) [expr {[$core xMin] + (($cx - $width(1) / 2 - [$core xMin]) / $site_width) * $site_width}]
  foreach {line name master_name pins} $mix {
    set master [$db findMaster $master_name]
    set row [lindex $rows $line]
    set inst [odb::dbInst_create $block $master "${prefix}_$name"]
    set x $next($line)
    set y [[$row getBBox] yMin]
    set clash [overlaps $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
    if {$clash ne ""} {
      utl::error FLW 962 "${prefix}_$name at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) overlaps $clash"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::obstacles [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}] [$inst getName]]
    set next($line) [expr {$x + [$master getWidth] + $site_width}]
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[dict exists $tie_pins $master_name]} {
      set net [odb::dbNet_create $block "${prefix}_${name}_net"]
      [$inst findITerm [dict get $tie_pins $master_name]] connect $net
    } else {
      dict for {pin tie} $pins {
        [$inst findITerm $pin] connect [$block findNet "${prefix}_${tie}_net"]
      }
    }
  }
  incr index
}

# Connect the supplies ahead of dont_touch, which global_connect skips
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Keep the gates and tie cells from every repair. Registers and clock gates
# stay free of dont_touch, which stops the clock tree builder, and no repair
# reaches them with their clock pins tied.
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]]} {
    continue
  }
  if {![regexp {_(dff|icg)[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_c* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts [format "spare_cells: %d clusters, %d cells, %.0f um2, pitch %.1f um" $index $count $area [expr {$step / $dbu}]]
puts [format "spare_cells: band %.2f to %.2f um, window %.2f to %.2f um" \
  [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}] [expr {$west_end / double($dbu)}] [expr {$east_start / double($dbu)}]]
orfs_write_db $::env(RESULTS_DIR)/2_5_floorplan_spares.odb
