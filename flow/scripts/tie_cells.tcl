# Tie cells beside their loads

# Every register without a reset takes the reset pin from a tie cell of its
# own. Global placement left 1,028 of the 4,283 tie cells more than 50 um
# from their register, and the read registers that read_registers.tcl moves
# left theirs up to 835 um behind (closing run 1). Each such net is a long
# wire for no reason: move every tie cell to beside its loads. The spare
# clusters' tie cells are fixed with them and stay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
set ties 0
foreach tie [$block getInsts] {
  if {![string match "sg13g2_tie*" [[$tie getMaster] getName]] || [$tie getPlacementStatus] eq "FIRM"} {
    continue
  }
  incr ties
  set loads {}
  foreach iterm [$tie getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $tie} {
        lappend loads [$load getInst]
      }
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  # the mean of the loads' corners, beside the first load's east edge
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getLocation] lx ly
    set x [expr {$x + $lx}]
    set y [expr {$y + $ly}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  set master [$tie getMaster]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  lassign [$tie getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) > 10 * $dbu} {
    incr moved
  }
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
}
if {$ties == 0} {
  utl::error FLW 917 "No tie cells found"
}
puts "tie_cells: $moved of $ties tie cells moved more than 10 um to their loads"
