# Router read-back of one re-encoded net

# Join one pin stub and the turn after it into one path, as extraction's
# wire ordering writes them. The chain mode keeps the stub's end extension
# and expects DRT-1010, the plain mode drops it and expects a route.
set mode [expr {[info exists ::env(ECO_CASE_MODE)] ? $::env(ECO_CASE_MODE) : "chain"}]
if {$mode ni {chain plain}} {
  error "drt1010_case: unknown mode $mode"
}
read_db $::env(ECO_CASE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read a wire as the router writes it: one path per segment or via. Its
# patches are left out, because the decoder's rectangles cannot be read from
# Tcl, and the router reads every wire before it judges any patch.
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 {
        if {[llength $path] > 0} {
          lappend paths $path
        }
        set path [list layer [[$decoder getLayer] getName] points {} via {}]
      }
      4 {
        dict lappend path points [concat [$decoder getPoint] -1]
      }
      5 {
        dict lappend path points [$decoder getPoint_ext]
      }
      6 {
        dict set path via [list block [[$decoder getVia] getName]]
      }
      7 {
        dict set path via [list tech [[$decoder getTechVia] getName]]
      }
      8 {
        dict set path patch 1
      }
      default {
        error "drt1010_case: opcode $op is not in the router's own encoding"
      }
    }
  }
  if {[llength $path] > 0} {
    lappend paths $path
  }
  return $paths
}

# Find a stub that ends on a pin with an extension and the segment that
# turns away from its other end on the same layer
proc find_stub_turn {paths} {
  set index 0
  foreach stub $paths {
    set points [dict get $stub points]
    if {[llength $points] == 2 && [lindex $points 0 2] >= 0 && [lindex $points 1 2] < 0} {
      lassign [lindex $points 0] pin_x pin_y
      lassign [lindex $points 1] x y
      set other 0
      foreach turn $paths {
        set turn_points [dict get $turn points]
        if {$other != $index && [llength $turn_points] == 2 && [dict get $turn layer] eq [dict get $stub layer]} {
          lassign [lindex $turn_points 0] x1 y1
          lassign [lindex $turn_points 1] x2 y2
          set stub_vertical [expr {$pin_x == $x}]
          set turn_vertical [expr {$x1 == $x2}]
          if {$stub_vertical != $turn_vertical && [list $x1 $y1] eq [list $x $y]} {
            return [list $index $other [list $x2 $y2] [lindex $points 0]]
          }
        }
        incr other
      }
    }
    incr index
  }
  return {}
}

puts "drt1010_case: searching $::env(ECO_CASE_DB) for a pin stub followed by a turn"
set found {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set paths [wire_paths [$net getWire]]
  set found [find_stub_turn $paths]
  if {[llength $found] > 0} {
    break
  }
}
if {[llength $found] == 0} {
  error "drt1010_case: no pin stub followed by a turn in this database"
}
lassign $found stub_index turn_index far pin
set name [$net getName]
set pins {}
foreach iterm [$net getITerms] {
  lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
puts "drt1010_case: net $name ($pins), stub to the pin at $pin, turn from $far"

# Write the wire again with the stub and the turn as one path
set layer [dict get [lindex $paths $stub_index] layer]
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
set index 0
foreach path $paths {
  if {$index == $stub_index} {
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint {*}$far
    $encoder addPoint {*}[lrange [lindex [dict get [lindex $paths $stub_index] points] 1] 0 1]
    if {$mode eq "chain"} {
      $encoder addPoint {*}$pin
    } else {
      $encoder addPoint {*}[lrange $pin 0 1]
    }
  } elseif {$index != $turn_index && ![dict exists $path patch]} {
    $encoder newPath [$tech findLayer [dict get $path layer]] ROUTED
    foreach point [dict get $path points] {
      if {[lindex $point 2] < 0} {
        $encoder addPoint {*}[lrange $point 0 1]
      } else {
        $encoder addPoint {*}$point
      }
    }
    lassign [dict get $path via] kind via
    if {$kind eq "tech"} {
      $encoder addTechVia [$tech findVia $via]
    } elseif {$kind eq "block"} {
      $encoder addVia [$block findVia $via]
    }
  }
  incr index
}
$encoder end
puts "drt1010_case: $mode encoding written, routing"

# Route and look for the router's reading of the chain
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set start [clock seconds]
set failed [catch {detailed_route -droute_end_iter 1 -verbose 1} message]
set seconds [expr {[clock seconds] - $start}]
set reproduced [expr {$failed && [string match "*DRT-1010*" $message]}]
puts "drt1010_case: detailed_route [expr {$failed ? "stopped with $message" : "finished"}] after $seconds s"
if {$mode eq "chain" && !$reproduced} {
  error "drt1010_case: the chain was read without DRT-1010"
}
if {$mode eq "plain" && $failed} {
  error "drt1010_case: the plain chain was not read: $message"
}
puts "drt1010_case: $mode mode as expected"
