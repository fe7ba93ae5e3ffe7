# Scan groups and chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_count $::env(SCAN_GROUPS)
set chains_per_group $::env(SCAN_CHAINS_PER_GROUP)

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock net back through buffers to the clock gate or group
# multiplexer that drives it
proc clock_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# New buffer inside the core beside a port
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 915 "No master $::env(SCAN_PORT_BUFFER) for the scan port buffers"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the group multiplexers
set core_mux {}
for {set g 0} {$g < $group_count} {incr g} {
  set mux [$block findInst "g_core_clock\\\[$g\\\].u_core_clock_mux.u_shift_mux"]
  if {$mux eq "NULL"} {
    utl::error FLW 911 "No clock multiplexer for group $g"
  }
  lappend core_mux $mux
}
set apb_mux [$block findInst "u_apb_clock_mux.u_shift_mux"]

# Find the unit of each clock gate and register: a clock gate with all that
# it clocks, or a register clocked straight from a multiplexer
set unit_of [dict create]
set unit_mux [dict create]
set gates {}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "u_shift_clocks.*" [$inst getName]]} {
    continue
  }

  # Leave the spare registers and clock gates off the chains. A metal change
  # that puts one into use stitches it too.
  if {[string match "spare_c*" [$inst getName]]} {
    continue
  }
  if {[string match "sg13g2_slgcp_*" $master]} {
    lappend gates $inst
  } elseif {[string match "sg13g2_sdf*" $master]} {
    lappend flops $inst
  }
}
foreach inst [concat $gates $flops] {
  set path [list $inst]
  set source [clock_source [[$inst findITerm CLK] getNet]]
  while {$source ne "" && [string match "sg13g2_slgcp_*" [[$source getMaster] getName]]} {
    lappend path $source
    set source [clock_source [[$source findITerm CLK] getNet]]
  }
  set root [lindex $path end]
  if {$source ne $apb_mux && [lsearch -exact $core_mux $source] < 0} {
    utl::error FLW 912 "[$inst getName] is not clocked from a group multiplexer"
  }
  dict set unit_of $inst $root
  dict set unit_mux $root $source
}

# Weigh and place each unit by its registers
set members [dict create]
foreach inst $flops {
  dict lappend members [dict get $unit_of $inst] $inst
}
set core_units {}
set apb_flops 0
dict for {root mux} $unit_mux {
  set registers [expr {[dict exists $members $root] ? [dict get $members $root] : {}}]
  set sum 0
  foreach inst $registers {
    set sum [expr {$sum + [lindex [center $inst] 0]}]
  }
  set x [expr {[llength $registers] ? $sum / [llength $registers] : [lindex [center $root] 0]}]
  if {$mux eq $apb_mux} {
    incr apb_flops [llength $registers]
  } else {
    lappend core_units [list $x $root [llength $registers]]
  }
}

# Cut the strip into groups of equal register count, west to east. The APB
# units run on the APB multiplexer, whose shift clock is group 0's.
set total [llength $flops]
set quarter [expr {double($total) / $group_count}]
set group_of [dict create]
dict for {root mux} $unit_mux {
  if {$mux eq $apb_mux} {
    dict set group_of $root 0
  }
}
set filled $apb_flops
set g 0
set boundaries {}
set previous_x 0
foreach unit [lsort -real -index 0 $core_units] {
  lassign $unit x root weight
  while {$g < $group_count - 1 && $filled + $weight / 2.0 > ($g + 1) * $quarter} {
    incr g
    lappend boundaries [expr {($previous_x + $x) / 2}]
  }
  dict set group_of $root $g
  set filled [expr {$filled + $weight}]
  set previous_x $x
}

# Even out the groups across each boundary. A clock gate with many
# registers can leave a group far from a quarter, so move the units nearest
# the boundary from the fuller group to the other until no move helps.
set counts [lrepeat $group_count 0]
set unit_x [dict create]
foreach unit $core_units {
  dict set unit_x [lindex $unit 1] [lindex $unit 0]
}
dict for {root g} $group_of {
  set weight [expr {[dict exists $members $root] ? [llength [dict get $members $root]] : 0}]
  lset counts $g [expr {[lindex $counts $g] + $weight}]
}
for {set pass 0} {$pass < 1000} {incr pass} {
  set best ""
  for {set b 0} {$b < $group_count - 1} {incr b} {
    set difference [expr {[lindex $counts $b] - [lindex $counts [expr {$b + 1}]]}]
    if {abs($difference) < 2} {
      continue
    }
    set from [expr {$difference > 0 ? $b : $b + 1}]
    set to [expr {$difference > 0 ? $b + 1 : $b}]
    dict for {root x} $unit_x {
      set weight [expr {[dict exists $members $root] ? [llength [dict get $members $root]] : 0}]
      if {[dict get $group_of $root] != $from || $weight == 0 || $weight >= abs($difference)} {
        continue
      }
      set distance [expr {abs($x - [lindex $boundaries $b])}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $root $from $to $weight]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best root from to weight
  dict set group_of $root $to
  lset counts $from [expr {[lindex $counts $from] - $weight}]
  lset counts $to [expr {[lindex $counts $to] + $weight}]
}
puts "scan_stitch: groups of $counts registers"

# Move each core unit to the clock of its group
set moved 0
dict for {root g} $group_of {
  if {[dict get $unit_mux $root] eq $apb_mux} {
    continue
  }
  set clock [[[lindex $core_mux $g] findITerm X] getNet]
  set pin [$root findITerm CLK]
  if {[$pin getNet] ne $clock} {
    $pin disconnect
    $pin connect $clock
    incr moved
  }
}

# Give each macro the clock of the group around it
set group_flops [dict create]
foreach inst $flops {
  dict lappend group_flops [dict get $group_of [dict get $unit_of $inst]] $inst
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set x [lindex [center $inst] 0]
  set g 0
  while {$g < $group_count - 1 && $x > [lindex $boundaries $g]} {
    incr g
  }
  set clock [[[lindex $core_mux $g] findITerm X] getNet]
  foreach name {A_CLK A_BIST_CLK} {
    set pin [$inst findITerm $name]
    if {[$pin getNet] ne $clock} {
      $pin disconnect
      $pin connect $clock
      incr moved
    }
  }
}
puts "scan_stitch: $total registers, $apb_flops on the APB clock, $moved clock pins moved"
puts "scan_stitch: group boundaries at [lmap x $boundaries {format %.1f [expr {$x / double($dbu)}]}] um"

# Order registers in lanes about 50 um wide along the longer side of their
# box, one way on a lane and back on the next, so that both ends of the run
# lie on the same side
proc serpentine {entries dbu} {
  if {[llength $entries] == 0} {
    return {}
  }
  set xs [lsort -integer [lmap entry $entries {lindex $entry 0}]]
  set ys [lsort -integer [lmap entry $entries {lindex $entry 1}]]
  set width [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}]
  set height [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  set across [expr {$width >= $height ? 1 : 0}]
  set along [expr {1 - $across}]
  set entries [lsort -integer -index $across $entries]
  set lanes [expr {max(2, 2 * int(round(min($width, $height) / 100.0)))}]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set slice [lrange $entries [expr {[llength $entries] * $lane / $lanes}] [expr {[llength $entries] * ($lane + 1) / $lanes - 1}]]
    set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index $along $slice] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# Stitch each group into chains of equal length, each taking a band of the
# group by height. The APB registers lead the first chain of group 0, so
# that a chain crosses between apb_clk and core_clk registers only once.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# moco scan chains, in shift order from scan_in to scan_out"
for {set g 0} {$g < $group_count} {incr g} {
  set apb_part {}
  set core_part {}
  foreach inst [dict get $group_flops $g] {
    set entry [concat [center $inst] [list $inst]]
    if {[dict get $unit_mux [dict get $unit_of $inst]] eq $apb_mux} {
      lappend apb_part $entry
    } else {
      lappend core_part $entry
    }
  }
  set core_part [lsort -integer -index 1 $core_part]
  set size [expr {[llength $apb_part] + [llength $core_part]}]
  for {set c 0} {$c < $chains_per_group} {incr c} {
    set chain_index [expr {$g * $chains_per_group + $c}]
    set first [expr {$size * $c / $chains_per_group - ($c > 0 ? [llength $apb_part] : 0)}]
    set last [expr {$size * ($c + 1) / $chains_per_group - [llength $apb_part] - 1}]
    set order [serpentine [lrange $core_part $first $last] $dbu]
    if {$c == 0} {
      set order [concat [serpentine $apb_part $dbu] $order]
    }

    # Never end on a synchronizer's first stage, which would reach a port
    # unsynchronized.
    set end [expr {[llength $order] - 1}]
    while {[string match "*stage1_q*" [[lindex $order $end] getName]]} {
      incr end -1
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    # connect scan_in, the chain and scan_out
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    $scan_out connect $net

    # Buffer both ports. buffer_ports ran while scan_in was unread and
    # scan_out tied, and left them out.
    set first_data [[lindex $order 0] findITerm SCD]
    set buffer [port_buffer $scan_in "scan_in_buffer_$chain_index"]
    [$buffer findITerm A] connect [$scan_in getNet]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain_index"]
    [$buffer findITerm X] connect $buffered
    $first_data disconnect
    $first_data connect $buffered
    set buffer [port_buffer $scan_out "scan_out_buffer_$chain_index"]
    [$buffer findITerm A] connect $net
    set buffered [odb::dbNet_create $block "scan_out_buffered_$chain_index"]
    $scan_out disconnect
    $scan_out connect $buffered
    [$buffer findITerm X] connect $buffered

    puts $report "chain $chain_index group $g clock shift_clk$g length [llength $order] in scan_in\[$chain_index\] out scan_out\[$chain_index\]"
    foreach inst $order {
      puts $report "  [string map {\\ {}} [$inst getName]]"
    }
    puts "scan_stitch: chain $chain_index group $g, [llength $order] registers"
  }
}
close $report

# Connect the supplies of the port buffers added ahead of placement
global_connect
