# Clock fanout

# Split clock buffers that drive more than the kit's fanout limit. Copies of
# the buffer, fed from the same net, take the further sinks in groups, so
# the latency to every sink stays as the tree builder made it. Moving the
# macros' clock pins up their trees can load a buffer past the limit.
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![string match "sg13g2_antenna*" [$master getName]]} {
      lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {$driver eq "" || [llength $sinks] <= $::env(CLOCK_MAX_FANOUT)} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match "sg13g2_buf_*" [[$buffer getMaster] getName]]} {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  set input [[$buffer findITerm A] getNet]
  lassign [$buffer getLocation] x y
  for {set first $::env(CLOCK_MAX_FANOUT); set copy 1} {$first < [llength $sinks]} {incr first $::env(CLOCK_MAX_FANOUT); incr copy} {
    set name "[$buffer getName]_split$copy"
    set twin [odb::dbInst_create $block [$buffer getMaster] $name]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect $input
    set twin_net [odb::dbNet_create $block "[$net getName]_split$copy"]
    $twin_net setSigType CLOCK
    [$twin findITerm X] connect $twin_net
    foreach entry [lrange $sinks $first [expr {$first + $::env(CLOCK_MAX_FANOUT) - 1}]] {
      set sink [lindex $entry 1]
      $sink disconnect
      $sink connect $twin_net
    }
    incr split
  }
}
puts "clock_fanout: $split clock buffer copies for the fanout limit"
