# Abstract and timing model read-back

set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_TEST_WORK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "abstract: FAIL, $text"
}

# read the kit's technology and the block as a macro
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef [file join $views moco.lef]
set master [[ord::get_db] findMaster moco]
if {$master eq "NULL"} {
  puts "abstract: FAIL, no macro moco in [file join $views moco.lef]"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
puts "abstract: moco is [$master getType], [format %.2f $width] x [format %.2f $height] um"
if {[$master getType] ne "BLOCK"} {
  fail "moco is [$master getType], not BLOCK"
}

# Check the side and layer of each pin
set north {in_valid in_ready in_data in_slot in_bin in_last}
set layers {north Metal2 south Metal2 west Metal3}
set counts {}
set taps {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x0 [expr {[$box xMin] / double($units)}]
      set y0 [expr {[$box yMin] / double($units)}]
      set x1 [expr {[$box xMax] / double($units)}]
      set y1 [expr {[$box yMax] / double($units)}]
      if {$type in {POWER GROUND}} {
        lappend taps [list $name $layer [expr {($x0 + $x1) / 2}] [expr {$y0 < 1 ? "south" : ($y1 > $height - 1 ? "north" : "inside")}]]
        continue
      }
      regsub {\[\d+\]$} $name {} base
      if {$base in $north} {
        set side north
        set edge [expr {abs($y1 - $height) < 0.001}]
      } elseif {[string match out_* $base]} {
        set side south
        set edge [expr {abs($y0) < 0.001}]
      } else {
        set side west
        set edge [expr {abs($x0) < 0.001}]
      }
      if {!$edge || $layer ne [dict get $layers $side]} {
        fail "$name at ($x0 $y0 $x1 $y1) on $layer, not at the $side edge on [dict get $layers $side]"
      }
      dict incr counts "$side $layer"
    }
  }
}
dict for {key count} $counts {
  puts "abstract: $count pins on the [lindex $key 0] edge on [lindex $key 1]"
}

# Check the clock pins
foreach clock {core_clk apb_clk test_clk} {
  set type [[$master findMTerm $clock] getSigType]
  if {$type ne "CLOCK"} {
    fail "$clock is USE $type"
  }
}
puts "abstract: core_clk, apb_clk and test_clk are clock pins"

# Check six TopMetal1 taps of each rail, three on each long edge at one
# sixth, one half and five sixths of the length
foreach rail {VDD VSS} {
  set found [lsearch -all -inline -index 0 $taps $rail]
  set placed {}
  foreach tap $found {
    lassign $tap name layer x side
    set nearest [lindex [lsort -real -index 1 [lmap point {1 3 5} {list $point [expr {abs($x - $point * $width / 6)}]}]] 0]
    if {$layer ne "TopMetal1" || $side eq "inside" || [lindex $nearest 1] > 10} {
      fail "$rail tap on $layer at x = $x, $side"
    }
    lappend placed "[format %.0f $x] $side"
  }
  if {[llength $found] != 6} {
    fail "[llength $found] $rail taps, not 6"
  }
  puts "abstract: $rail taps on TopMetal1 at [join [lsort $placed] {, }]"
}

# Check the obstructions: every used layer up to TopMetal1 covers the outline
# apart from the pin cut-outs, and TopMetal2 stays free
set area {}
set extent {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  if {![dict exists $area $layer]} {
    dict set area $layer 0.0
    dict set extent $layer [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  }
  dict set area $layer [expr {[dict get $area $layer] + [$obstruction getDX] / double($units) * [$obstruction getDY] / double($units)}]
  lassign [dict get $extent $layer] x0 y0 x1 y1
  dict set extent $layer [list [expr {min($x0, [$obstruction xMin])}] [expr {min($y0, [$obstruction yMin])}] \
    [expr {max($x1, [$obstruction xMax])}] [expr {max($y1, [$obstruction yMax])}]]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $area $layer]} {
    fail "no obstruction on $layer"
    continue
  }
  set share [expr {[dict get $area $layer] / ($width * $height)}]
  set reach [lmap value [dict get $extent $layer] {expr {$value / double($units)}}]
  puts "abstract: obstruction on $layer covers [format %.3f [expr {100 * $share}]]% of the outline, from ([lindex $reach 0], [lindex $reach 1]) to ([lindex $reach 2], [lindex $reach 3])"
  if {$share < 0.999 || [lindex $reach 0] > 0 || [lindex $reach 1] > 0 || [lindex $reach 2] < $width || [lindex $reach 3] < $height} {
    fail "obstruction on $layer leaves part of the outline open"
  }
}
if {[dict exists $area TopMetal2]} {
  fail "obstruction on TopMetal2"
} else {
  puts "abstract: TopMetal2 free"
}

# Read one timing model and link the netlist's ports to the macro through a
# one-instance top
set library $::env(HANDOFF_LIBERTY)
read_liberty [file join $views $library]
set lef_ports [lsort [lmap mterm [$master getMTerms] {if {[$mterm getSigType] in {POWER GROUND}} continue; $mterm getName}]]
set cell [get_lib_cells [file rootname $library]/moco]
set liberty_ports [lsort [lmap pin [get_lib_pins -of_objects $cell] {if {[$pin is_bus]} continue; get_name $pin}]]
puts "abstract: $library with [llength $liberty_ports] signal pins, the LEF with [llength $lef_ports]"
if {$liberty_ports ne $lef_ports} {
  fail "the pins of $library differ from the LEF's"
}
read_verilog [file join $work moco_top.v]
link_design moco_top
set netlist_ports [lmap iterm [[[ord::get_db_block] findInst u_block] getITerms] {if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue; [$iterm getMTerm] getName}]
puts "abstract: moco.v's ports linked to [llength $netlist_ports] pins of the macro"
if {[llength $netlist_ports] != [llength $lef_ports]} {
  fail "the netlist links [llength $netlist_ports] of [llength $lef_ports] pins"
}

# Place the block on its pin grid and find the router's access points.
# The block's pins lie on 0.48 um in x and 0.42 um in y from its origin, so
# the top takes the flow's tracks and an origin on that grid.
initialize_floorplan -die_area {0 0 3900 940.38} -core_area {19.2 18.9 3880.8 921.48} -site CoreSite
source [file join [file dirname [info script]] .. .. flow scripts tracks.tcl]
place_macro -macro_name u_block -location {48 42} -orientation R0 -exact
set_routing_layers -signal Metal2-Metal5
pin_access -verbose 1
if {$failures} {
  puts "abstract: FAIL, $failures problems"
  exit 1
}
puts "abstract: read back"
