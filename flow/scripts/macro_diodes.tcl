# Antenna diodes at the SRAM banks
#
# OpenROAD's antenna checker knows a bank only by its LEF, which gives one
# gate area and one layer of metal for each pin. The metal and gates inside
# the bank, and the rule that a driver or diode protects a gate only from
# the metal layer that joins them, are seen only on the GDS, where a net
# into a bank broke the cumulative ratio of the technology LEF (net14721 of
# the flow at release 1.7: 242.4 against 200 up to Metal2, at bank 10's
# A_ADDR[6], and two more nets at 217.7 and 200.8 up to Metal4). So every
# signal input of a bank gets an sg13g2_antennanp just outside the bank's
# keep-out, in line with the pin, and every cell input that a bank output
# drives gets one beside its cell. The sign-off configuration's strict
# antenna deck checks the GDS.
#
# The proc runs before global routing and in each ECO round, before and
# after the repair, since a buffer that the repair puts in front of a pin
# leaves the pin on a new net. It returns the number of diodes that it
# added, moved to another net or removed. New diodes are PLACED at their
# targets and left for the caller's detailed_placement and global_connect.

proc moco_macro_diodes {prefix {cap 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "macro_diodes: no sg13g2_antennanp in the libraries"
  }
  set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
  set row [expr {round(3.78 * $dbu)}]
  # the farthest that a diode of this script may stand from its target and
  # still serve it, after legalization, for a bank pin and for a cell
  set macro_reach [expr {round(80.0 * $dbu)}]
  set cell_reach [expr {round(40.0 * $dbu)}]

  # This script's diodes, with their nets and centres
  set own {}
  foreach inst [$block getInsts] {
    if {![string match "moco_diode*" [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set box [$inst getBBox]
    lappend own [list $inst [expr {$net eq "NULL" ? "" : [$net getName]}] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Targets: {net x y reach what}, in the order of the banks' names and pins
  set targets {}
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend banks [list [$inst getName] $inst]
    }
  }
  foreach pair [lsort -index 0 $banks] {
    set inst [lindex $pair 1]
    set box [$inst getBBox]
    set sinks {}
    foreach iterm [lsort -command moco_diode_order [$inst getITerms]] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        # out from the pin's edge, past the keep-out, in line with the pin
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set edges [list \
          [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $halo - $row}]] \
          [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $halo + $row}]] \
          [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $halo - 2 * $row}] $py] \
          [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $halo + 2 * $row}] $py]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] dist tx ty
        lappend targets [list $net $tx $ty $macro_reach [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {$io eq "OUTPUT"} {
        foreach load [lsort -command moco_diode_order [$net getITerms]] {
          set cell [$load getInst]
          if {![$load isInputSignal] || [[$cell getMaster] getType] eq "BLOCK" \
                || [string match "sg13g2_antenna*" [[$cell getMaster] getName]]} {
            continue
          }
          set key [$net getName]/[$cell getName]
          if {[dict exists $sinks $key]} {
            continue
          }
          dict set sinks $key 1
          set cbox [$cell getBBox]
          lappend targets [list $net [expr {([$cbox xMin] + [$cbox xMax]) / 2}] \
            [expr {([$cbox yMin] + [$cbox yMax]) / 2}] $cell_reach [$cell getName]/[[$load getMTerm] getName]]
        }
      }
    }
  }

  # Each target takes the nearest unused diode of its net within reach.
  # A target left without one takes over the nearest diode within reach that
  # no target of its own net has taken (the repair moved its pin to another
  # net); only then is a new diode placed, and the diodes that serve no
  # target are removed. The resizer counts a diode as fanout, where sign-off
  # does not, so a diode that took a net to more than CLOCK_MAX_FANOUT input
  # pins would make the repair split the net, part its pins from their
  # diodes and do so again in each pass (trial d2: 34 fanout repairs and 50
  # diodes in each of three passes). With cap at 1 (the ECO), a net at that
  # many input pins gets no more diodes, and the pins so left out are
  # counted. Before global routing (cap 0) every target gets one, and the
  # global route's repair splits the nets so taken over the limit before any
  # wire is drawn.
  set used [dict create]
  set open {}
  set kept 0
  foreach target $targets {
    lassign $target net tx ty reach what
    set best [moco_diode_nearest $own $used [$net getName] $tx $ty $reach]
    if {$best >= 0} {
      dict set used $best 1
      incr kept
    } else {
      lappend open $target
    }
  }
  set moved 0
  set added 0
  set core [$block getCoreArea]
  set full 0
  foreach target $open {
    lassign $target net tx ty reach what
    if {$cap && [moco_diode_loads $net] >= $::env(CLOCK_MAX_FANOUT)} {
      incr full
      continue
    }
    set best [moco_diode_nearest $own $used "" $tx $ty $reach]
    if {$best >= 0} {
      dict set used $best 1
      set iterm [[lindex $own $best 0] findITerm A]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      incr moved
      continue
    }
    set index $added
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $tx - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $ty - [$master getHeight] / 2))}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
  }
  set removed 0
  for {set i 0} {$i < [llength $own]} {incr i} {
    if {![dict exists $used $i]} {
      odb::dbInst_destroy [lindex $own $i 0]
      incr removed
    }
  }
  puts "macro_diodes: [llength $targets] bank inputs and driven cell inputs, $kept with a diode of their net within reach,\
    $moved diodes moved to another net, $added added, $removed removed, $full left without one on nets at the fanout limit ($prefix)"
  return [expr {$moved + $added + $removed}]
}

# Input pins on a net, diodes included, as the resizer counts fanout
proc moco_diode_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Index in own of the nearest diode within reach that is not used, on the
# named net, or with net "" on any net
proc moco_diode_nearest {own used net tx ty reach} {
  set best -1
  set nearest $reach
  for {set i 0} {$i < [llength $own]} {incr i} {
    if {[dict exists $used $i]} {
      continue
    }
    lassign [lindex $own $i] inst name dx dy
    if {$net ne "" && $name ne $net} {
      continue
    }
    set dist [expr {abs($dx - $tx) + abs($dy - $ty)}]
    if {$dist <= $nearest} {
      set nearest $dist
      set best $i
    }
  }
  return $best
}

proc moco_diode_order {a b} {
  return [string compare [[$a getInst] getName]/[[$a getMTerm] getName] [[$b getInst] getName]/[[$b getMTerm] getName]]
}
