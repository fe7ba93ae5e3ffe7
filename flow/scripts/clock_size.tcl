# Clock buffer sizing

# Size the clock buffers to their loads, from sg13g2_buf_2 up. The tree
# builder takes sg13g2_buf_16 for the ends of its trees, each of which drives
# a few register clock pins. Each buffer here gets the smallest drive whose
# load stays within CLOCK_SIZE_LOAD_FF per unit of drive (23 fF gives 0.24 ns
# and 0.16 ns of delay and slew at the slow corner). With CLOCK_SIZE_SCOPE =
# leaves only the buffers that drive no other clock buffer are sized, since
# each smaller stage adds delay and the upper levels add it to every path
# below them. The wire capacitance is the placement estimate's.

# Pin and wire capacitance of a net from the estimate, in pF: the larger
# of report_net's rise and fall figures
proc clock_size_caps {net} {
  sta::redirect_string_begin
  report_net -digits 6 [$net getName]
  set text [sta::redirect_string_end]
  set caps {}
  foreach label {Pin Wire} {
    if {![regexp "$label capacitance:\\s+(\[0-9.\]+)(-(\[0-9.\]+))?" $text -> low - high]} {
      utl::error FLW 960 "clock_size: no $label capacitance for [$net getName]"
    }
    lappend caps [expr {$high eq "" ? $low : $high}]
  }
  return $caps
}

# The hooks run inside the flow's own procedure, so the work keeps its
# variables to a procedure of its own.
proc clock_size_run {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set per_drive [expr {$::env(CLOCK_SIZE_LOAD_FF) * 1e-3}]
  set sizes {2 4 8 16}
  foreach size $sizes {
    set master($size) [$db findMaster sg13g2_buf_$size]
    set input_cap($size) [get_property [lindex [get_lib_pins */sg13g2_buf_$size/A] 0] capacitance]
  }

  # Clock buffers, their nets and the clock buffers that they drive
  estimate_parasitics -placement
  set buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    lappend buffers $inst
    set original($inst) $size
    set current($inst) $size
    lassign [clock_size_caps $output] pins wire
    set wire_cap($inst) $wire
    set fixed_cap($inst) $pins
    set children($inst) {}
  }
  foreach inst $buffers {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set load [$iterm getInst]
      if {[info exists current($load)] && [[$iterm getMTerm] getName] eq "A"} {
        lappend children($inst) $load
        set fixed_cap($inst) [expr {$fixed_cap($inst) - $input_cap($current($load))}]
      }
    }
  }

  # Choose sizes until none changes, since each choice moves the load above
  for {set round 1} {$round <= 10} {incr round} {
    set changed 0
    foreach inst $buffers {
      if {$::env(CLOCK_SIZE_SCOPE) eq "leaves" && [llength $children($inst)]} {
        continue
      }
      set load [expr {$wire_cap($inst) + $fixed_cap($inst)}]
      foreach child $children($inst) {
        set load [expr {$load + $input_cap($current($child))}]
      }
      set choice 16
      foreach size $sizes {
        if {$load <= $size * $per_drive} {
          set choice $size
          break
        }
      }
      if {$choice != $current($inst)} {
        set current($inst) $choice
        incr changed
      }
    }
    if {!$changed} {
      break
    }
  }

  # Swap the masters and count the result
  set swapped 0
  foreach inst $buffers {
    if {$current($inst) != $original($inst)} {
      $inst swapMaster $master($current($inst))
      incr swapped
    }
  }
  set counts {}
  foreach size $sizes {
    set count 0
    foreach inst $buffers {
      if {$current($inst) == $size} {
        incr count
      }
    }
    lappend counts "buf_$size $count"
  }
  puts "clock_size: [llength $buffers] clock buffers, $swapped resized in $round rounds, [join $counts {, }]"
  estimate_parasitics -placement
  sta::find_timing 1
}
clock_size_run
