# Clock slew

# Size up the driver of each clock net whose slew at a register's or
# macro's clock pin is over CLOCK_SLEW_LIMIT_NS at the slow corner, one size
# in each of up to three rounds. The tree stage's balancing chains end in
# sg13g2_buf_4 whatever their load, and one can be left driving sinks far
# apart (runs/apb-reset.rst). Sign-off holds clock slew to 150 ps at the
# typical corner, about 0.6 of the slow corner's.
proc clock_slew_run {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  for {set round 1} {$round <= 3} {incr round} {
    set over {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          continue
        }
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![get_property $pin is_register_clock]} {
          continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
      if {$driver ne "" && $worst > $::env(CLOCK_SLEW_LIMIT_NS)} {
        lappend over [list $driver $worst]
      }
    }
    if {$over eq {}} {
      break
    }
    foreach entry $over {
      lassign $entry driver worst
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $larger $master]} {
        utl::warn FLW 961 "clock_slew: [$inst getName] ($master) has [format %.3f $worst] ns of slew and no larger size"
        continue
      }
      set target [dict get $larger $master]
      puts "clock_slew: round $round, [$inst getName] from $master to $target, slew [format %.3f $worst] ns"
      $inst swapMaster [$db findMaster $target]
      incr resized
    }
  }
  puts "clock_slew: $resized clock drivers sized up"
}
clock_slew_run
