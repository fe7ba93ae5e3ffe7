# Bank read registers at the macro pins

# Move each bank's read register to its A_DOUT pin, just outside the halo.
# The macro's output may drive 64 fF, and registers that the placer left up
# to 275 um away loaded it with up to 78 fF after routing (full pass 3).
set block [ord::get_db_block]
set halo [expr {round($::env(MACRO_HALO_UM) * [$block getDbUnitsPerMicron])}]
set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }

    # find the single register on the pin
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $macro} {
        lappend loads $load
      }
    }
    set register [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match "sg13g2_sdf*" [[$register getMaster] getName]]} {
      utl::error FLW 916 "[$macro getName]/[[$iterm getMTerm] getName] drives [llength $loads] loads, not one register"
    }

    # place it under the pin, on the far side of the halo
    lassign [$iterm getAvgXY] found x y
    set master [$register getMaster]
    if {$y < $middle} {
      set row_y [expr {[$box yMin] - $halo - [$master getHeight]}]
    } else {
      set row_y [expr {[$box yMax] + $halo}]
    }
    $register setLocation [expr {$x - [$master getWidth] / 2}] $row_y
    incr moved
  }
}
puts "read_registers: $moved read registers placed at their macro pins"
