# Supply pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Put a TopMetal1 pin on the strap of each net nearest to one sixth,
# one half and five sixths of the length, on the north and south edges.
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set tap_length [expr {round($::env(GRID_TAP_LENGTH_UM) * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  $net setSpecial
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  # find the net's full-height TopMetal1 straps
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $topmetal1 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        lappend straps $box
      }
    }
  }

  foreach sixths {1 3 5} {
    set target [expr {[$die xMin] + [$die dx] * $sixths / 6.0}]
    set best ""
    foreach box $straps {
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $target)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $box
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 901 "No TopMetal1 strap of $net_name for the tap at $sixths/6"
    }
    foreach {y1 y2} [list [$die yMin] [expr {[$die yMin] + $tap_length}] [expr {[$die yMax] - $tap_length}] [$die yMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $topmetal1 [$best xMin] $y1 [$best xMax] $y2
      $bpin setPlacementStatus FIRM
    }
    puts [format "pdn: %s tap at x = %.2f um, %.2f um from %d/6" $net_name \
      [expr {([$best xMin] + [$best xMax]) / 2.0 / $dbu}] [expr {$best_distance / $dbu}] $sixths]
  }
}
