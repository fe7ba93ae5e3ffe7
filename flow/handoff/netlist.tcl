# Final netlists

set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Leave out the fill cells, which have supply pins only
set fill {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[lsearch -exact $fill [$master getName]] >= 0} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend fill [$master getName]
  }
}
puts "netlist: leaving out [join $fill {, }]"

# write the netlist without and with supply pins
write_verilog -remove_cells $fill [file join $out moco.v]
write_verilog -include_pwr_gnd -remove_cells $fill [file join $out moco_supply.v]
puts "netlist: moco.v and moco_supply.v"
