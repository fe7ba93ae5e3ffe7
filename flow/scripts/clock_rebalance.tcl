# Clock balancing on the routed database

# The tree stage balances core_clk on the placement estimate, whose error
# grows along the long clock wires, so the routed tree comes out with a
# wider spread than the balancer left. Here the branches are delayed again
# from the extracted arrivals, in the ECO's first round, before its timing
# repair. The chains go in ahead of a branch's own buffer or gate, and their
# nets are timed without wires until the ECO routes them.
set block [ord::get_db_block]
set ::balance_estimate 0
source $::env(MOCO_FLOW_DIR)/scripts/clock_balance_lib.tcl

# Walk the group trees and the APB tree
set rebalance_roots {}
for {set group 0} {$group < $::env(SCAN_GROUPS)} {incr group} {
  set mux [$block findInst "g_core_clock\\\[$group\\\].u_core_clock_mux.u_shift_mux"]
  if {$mux eq "NULL"} {
    utl::error FLW 944 "No clock multiplexer for group $group"
  }
  lappend rebalance_roots [[$mux findITerm X] getNet]
}
set rebalance_apb [[[$block findInst u_apb_clock_mux.u_shift_mux] findITerm X] getNet]
foreach net [concat $rebalance_roots [list $rebalance_apb]] {
  balance_walk $net
}
set ::balance_count 0
set ::balance_prefix $::rebalance_prefix
sta::find_timing 1
balance_report "routed, before" $rebalance_roots core_clk
balance_report "routed, before" [list [lindex $rebalance_roots 0] $rebalance_apb] shift_clk0

# Delay the early branches to the latest register, then the APB tree to
# group 0 in shift (or in capture and shift, clock_balance.tcl). One pass takes most of the spread (0.435 to 0.193 ns on
# closing run 7's routed tree); two more passes took it to 0.172 ns and
# raised the latest register by 0.09 ns.
set ::balance_margin 0.02e-9
set rebalance_tolerance [expr {$::env(ECO_CLOCK_BALANCE_NS) * 1e-9}]
set rebalance_cells [balance_passes $rebalance_roots core_clk $rebalance_roots $rebalance_tolerance 1]
if {$::env(CLOCK_BALANCE_APB_CAPTURE)} {
  incr rebalance_cells [balance_apb $rebalance_apb $rebalance_roots $rebalance_tolerance 1]
} else {
  incr rebalance_cells [balance_passes [list $rebalance_apb] shift_clk0 [list [lindex $rebalance_roots 0]] $rebalance_tolerance 1]
}
balance_report "routed, after" $rebalance_roots core_clk
balance_report "routed, after" [list [lindex $rebalance_roots 0] $rebalance_apb] shift_clk0
puts "clock_rebalance: $rebalance_cells cells inserted"
