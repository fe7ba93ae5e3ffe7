# Scratch routing of a metal-only change
#
# Reads the trial's patched DEF (the changed nets without wires), holds every
# other routed net as special wiring with its own shapes, routes the changed
# nets alone and writes their wires for flow/eco/wire_transfer.tcl to load
# into the trial's database. The detailed router, given a routed database,
# reroutes about 90 clock nets whose tapered pin pads it reads back under
# their double-spacing rule (runs/clock-spacing.rst); as special wiring they
# are obstacles that it keeps.
#
# A held net that the router finds too close to a new wire is not moved here:
# its name goes to SPARE_ROUTE_CONFLICTS and the run stops, and the caller
# may route it again with the changed nets (flow/eco/spare_trial.tcl).
#
# Environment: SPARE_ROUTE_DEF (input), SPARE_ROUTE_NETS (file of the nets
# to route, changed ones without wires and released neighbours with theirs),
# SPARE_ROUTE_WIRES (output), SPARE_ROUTE_CONFLICTS (output on a stop),
# SPARE_ROUTE_REPORTS (folder), and the flow's
# TECH_LEF, SC_LEF, ADDITIONAL_LEFS, FASTROUTE_TCL, MIN_ROUTING_LAYER and
# MAX_ROUTING_LAYER.

source [file join [file dirname [info script]] wire_transfer.tcl]
set start [clock seconds]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_ROUTE_DEF)
set block [ord::get_db_block]

set stream [open $::env(SPARE_ROUTE_NETS)]
set route_names [lsort -unique [read $stream]]
close $stream
if {[llength $route_names] == 0} {
  error "spare_route: no net to route"
}
set released 0
foreach name $route_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "spare_route: no net $name"
  }
  if {[$net isSpecial]} {
    error "spare_route: net $name is a special net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
puts "spare_route: $released of the nets to route are neighbours released with their old wires removed"

# Hold every other routed net: its wire becomes special wiring, shape by
# shape, so that neither router touches it
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set shape_info [odb::dbWirePathShape]
  set count 0
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape_info]} {
      set shape [odb::dbWirePathShape_shape_get $shape_info]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $shape_info]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE]
        if {[$box xMin] != [$shape xMin] || [$box yMin] != [$shape yMin]
            || [$box xMax] != [$shape xMax] || [$box yMax] != [$shape yMax]} {
          error "spare_route: via of net [$net getName] at [$point getX] [$point getY] is held off its place"
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $route_names} {
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
puts "spare_route: held $held nets as special wiring, $shapes shapes; routing [llength $route_names] nets: $route_names"

# No other net may be left to route
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getName] ni $route_names
      && [$net getSigType] eq "SIGNAL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "spare_route: [llength $open] unrouted nets besides the changed ones, such as [lrange $open 0 4]"
}

source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(SPARE_ROUTE_REPORTS)/spare_route_congestion.rpt -verbose

# Hop a long wire up a layer before the gate that it would charge, which
# mends an antenna by wires alone
if {[info exists ::env(SPARE_ROUTE_JUMPERS)] && $::env(SPARE_ROUTE_JUMPERS)} {
  repair_antennas -jumper_only
}
set drc_report $::env(SPARE_ROUTE_REPORTS)/spare_route_drc.rpt
set arguments {}
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
  lappend arguments -or_seed $::env(OR_SEED)
}
detailed_route -output_drc $drc_report -verbose 1 {*}$arguments
set stream [open $drc_report]
set text [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type:} $text]
if {$violations > 0} {
  set conflicts {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set name [string map {\\ ""} $name]
    if {$name ni $route_names} {
      lappend conflicts $name
    }
  }
  set conflicts [lsort -unique $conflicts]
  set stream [open $::env(SPARE_ROUTE_CONFLICTS) w]
  puts $stream $conflicts
  close $stream
  error "spare_route: detailed_route left $violations violations against held nets $conflicts ($drc_report)"
}
foreach name $route_names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [$net getITermCount] > 1} {
    error "spare_route: net $name has no wire"
  }
}
wire_transfer::dump_wires $block $route_names $::env(SPARE_ROUTE_WIRES)
puts "spare_route: wrote the wires of [llength $route_names] nets to $::env(SPARE_ROUTE_WIRES) in [expr {[clock seconds] - $start}] s"
