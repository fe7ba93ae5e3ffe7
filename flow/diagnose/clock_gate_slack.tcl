# Setup slack at the clock gates

set database $::env(CHAIN_DB)
set out $::env(CHAIN_OUT)
file mkdir $out

# Read the slow corner, the database and the func constraints
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $database
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(CHAIN_SPEF)
report_worst_slack -max -digits 3

# Report each gate's enable slack against its clock
set stream [open $out/gate_slack.tsv w]
puts $stream "gate\tsetup_slack_ns\tclk_arrival_ns"
set count 0
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set name [get_full_name $cell]
  set slack [get_property [get_pins $name/GATE] slack_max]
  set clk [get_property [get_pins $name/CLK] arrival_max_rise]
  puts $stream "$name\t$slack\t$clk"
  incr count
}
close $stream
puts "gate_slack: $count gates, table in $out/gate_slack.tsv"
