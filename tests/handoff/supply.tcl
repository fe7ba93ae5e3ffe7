# Supply netlist read-back

set views $::env(HANDOFF_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Link the netlist with supply pins against the cells' LEF alone. The
# standard-cell Liberty has no supply pins, so a timer reading it drops every
# VDD and VSS connection.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_verilog [file join $views moco_supply.v]
link_design moco
set block [ord::get_db_block]
puts "supply: [llength [$block getInsts]] instances linked"

# Count the supply pins of every instance by the net they reach
set counts {}
foreach instance [$block getInsts] {
  foreach iterm [$instance getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "none" : [$net getName]}]
    dict incr counts "$type $name"
  }
}
dict for {key count} $counts {
  puts "supply: $count [lindex $key 0] pins on [lindex $key 1]"
}
foreach key [dict keys $counts] {
  if {$key ni {{POWER VDD} {GROUND VSS}}} {
    puts "supply: FAIL, [dict get $counts $key] [lindex $key 0] pins on [lindex $key 1]"
    exit 1
  }
}
foreach port {VDD VSS} {
  if {[$block findBTerm $port] eq "NULL"} {
    puts "supply: FAIL, no port $port"
    exit 1
  }
}
puts "supply: every supply pin on VDD or VSS, ports VDD and VSS present"
