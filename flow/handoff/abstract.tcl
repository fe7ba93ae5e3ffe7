# Block abstract

set work $::env(HANDOFF_WORK)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# write the abstract with whole-layer obstructions
write_abstract_lef -bloat_occupied_layers [file join $work moco_raw.lef]

# List the outline, the routing pitches, each pin's placed shapes and the
# cell pins on its net, for abstract.py to check and complete the abstract
set table [open [file join $work moco_pins.txt] w]
set die [$block getDieArea]
set units [$block getDefUnits]
puts $table "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $table "layer [$layer getName] [expr {[$layer getPitch] / double($units)}]"
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  puts $table "pin $name [$net getSigType] [$bterm getIoType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $table "shape $name [[$box getTechLayer] getName] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    puts $table "load $name [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] [$iterm getIoType]"
  }
}
close $table
puts "abstract: raw abstract and pin table of [llength [$block getBTerms]] pins"
