# Wire transfer between two databases of one design
#
# dump_wires writes the routed wires of named nets as a list of the wire
# decoder's operations, by layer, via, rule and pin name, and load_wires
# rebuilds them in another database with the wire encoder. The metal-only
# trial routes its changed nets in a scratch session, in which every other
# net is held as special wiring, and loads the result into the trial's own
# database, so that no other net's wires are rewritten (flow/eco/spare_route.tcl).
#
# Both stop on an operation that they do not handle, so that nothing is
# dropped silently.

# The decoder's operation codes
namespace eval wire_transfer {
  variable codes {0 path 1 junction 2 short 3 vwire 4 point 5 point_ext 6 via
    7 tech_via 8 rect 9 iterm 10 bterm 11 rule 12 end}
}

proc wire_transfer::rule_name {rule} {
  return [list [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
}

# Returns one line per operation of the net's wire; the first line names the net
proc wire_transfer::dump_net {net} {
  variable codes
  set lines [list [list net [$net getName]]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lines
  }
  # The decoder cannot hand a rectangle to Tcl, so they are read from the
  # wire's own encoding, in which a rectangle is operation 14 with three
  # operands, in the order that the decoder meets them
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {![dict exists $codes $op]} {
      error "wire_transfer: net [$net getName] has wire operation $op, which is not handled"
    }
    set name [dict get $codes $op]
    switch $name {
      end { break }
      path - junction - short - vwire {
        set line [list $name [[$decoder getLayer] getName] [$decoder getWireType]]
        if {$name in {junction short}} {
          lappend line [$decoder getJunctionValue]
        }
      }
      point {
        set line [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      point_ext {
        set point [$decoder getPoint_ext]
        if {[llength $point] != 3} {
          error "wire_transfer: net [$net getName] has an extended point without its extension: $point"
        }
        set line [list point_ext [$decoder getJunctionId] {*}$point]
      }
      via { set line [list via [$decoder getJunctionId] [[$decoder getVia] getName]] }
      tech_via { set line [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      rect {
        if {[llength $rects] == 0} {
          error "wire_transfer: net [$net getName] has more rectangles than its encoding"
        }
        set line [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      iterm { set line [list iterm [[$decoder getITerm] getName]] }
      bterm { set line [list bterm [[$decoder getBTerm] getName]] }
      rule { set line [list rule {*}[rule_name [$decoder getRule]]] }
    }
    lappend lines $line
  }
  if {[llength $rects] > 0} {
    error "wire_transfer: net [$net getName] has [llength $rects] rectangles that the decoder did not meet"
  }
  return $lines
}

proc wire_transfer::dump_wires {block names file} {
  set stream [open $file w]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $stream
      error "wire_transfer: no net $name to dump"
    }
    foreach line [dump_net $net] {
      puts $stream $line
    }
  }
  close $stream
}

proc wire_transfer::find_rule {block ndr_name layer_name} {
  set ndr [$block findNonDefaultRule $ndr_name]
  if {$ndr eq "NULL"} {
    error "wire_transfer: no non-default rule $ndr_name"
  }
  set layer [[[$block getDb] getTech] findLayer $layer_name]
  set rule [expr {$layer eq "NULL" ? "NULL" : [$ndr getLayerRule $layer]}]
  if {$rule eq "NULL"} {
    error "wire_transfer: rule $ndr_name has no $layer_name"
  }
  return $rule
}

# Starts a path that was held back until its rule, if any, was read
proc wire_transfer::start_path {encoder block tech pending rule} {
  variable junctions
  lassign $pending kind layer_name type value
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "wire_transfer: no layer $layer_name"
  }
  set with_rule [expr {$rule eq "" ? {} : [list $rule]}]
  switch $kind {
    path { $encoder newPath $layer $type {*}$with_rule }
    junction { $encoder newPath [dict get $junctions $value] $type {*}$with_rule }
    short { $encoder newPathShort [dict get $junctions $value] $layer $type {*}$with_rule }
    vwire { $encoder newPathVirtualWire [dict get $junctions $value] $layer $type {*}$with_rule }
  }
}

# Rebuilds each dumped net's wire; a net must exist and have no wire
proc wire_transfer::load_wires {block file} {
  variable junctions
  set tech [[$block getDb] getTech]
  set stream [open $file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set loaded {}
  set encoder ""
  set pending ""
  foreach line [concat $lines [list [list net ""]]] {
    set kind [lindex $line 0]
    if {$pending ne "" && $kind ne "rule"} {
      start_path $encoder $block $tech $pending ""
      set pending ""
    }
    switch $kind {
      net {
        if {$encoder ne ""} {
          $encoder end
          set encoder ""
        }
        set name [lindex $line 1]
        if {$name eq ""} {
          break
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "wire_transfer: no net $name to load"
        }
        if {[$net getWire] ne "NULL"} {
          error "wire_transfer: net $name already has a wire"
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        set junctions [dict create]
        lappend loaded $name
      }
      path - junction - short - vwire {
        set pending $line
      }
      rule {
        if {$pending eq ""} {
          error "wire_transfer: rule without a path: $line"
        }
        start_path $encoder $block $tech $pending [find_rule $block [lindex $line 1] [lindex $line 2]]
        set pending ""
      }
      point {
        lassign $line - id x y
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $line - id x y ext
        dict set junctions $id [$encoder addPoint $x $y $ext]
      }
      via {
        lassign $line - id via_name
        set via [$block findVia $via_name]
        if {$via eq "NULL"} {
          error "wire_transfer: no block via $via_name"
        }
        dict set junctions $id [$encoder addVia $via]
      }
      tech_via {
        lassign $line - id via_name
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} {
          error "wire_transfer: no technology via $via_name"
        }
        dict set junctions $id [$encoder addTechVia $via]
      }
      rect {
        lassign $line - x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      }
      iterm {
        set iterm [$block findITerm [lindex $line 1]]
        if {$iterm eq "NULL"} {
          error "wire_transfer: no pin [lindex $line 1]"
        }
        $encoder addITerm $iterm
      }
      bterm {
        set bterm [$block findBTerm [lindex $line 1]]
        if {$bterm eq "NULL"} {
          error "wire_transfer: no port [lindex $line 1]"
        }
        $encoder addBTerm $bterm
      }
      default {
        error "wire_transfer: unknown line: $line"
      }
    }
  }
  return $loaded
}
