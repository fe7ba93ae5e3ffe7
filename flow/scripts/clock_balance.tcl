# Clock tree balancing

# The tree builder runs with -no_insertion_delay, so its own latency balancer
# stays off. That balancer lost the arrival of many registers behind the clock
# gates (CTS-0179) and padded the wrong branches, which left 1.7 ns of skew.
# Here each branch is delayed from the timer's own arrivals instead, top down
# from the group multiplexers, until every register is within the tolerance
# of the latest one.
set block [ord::get_db_block]
set ::balance_estimate 1
source $::env(MOCO_FLOW_DIR)/scripts/clock_balance_lib.tcl

# Find the group trees and the APB tree
set group_roots {}
for {set group 0} {$group < $::env(SCAN_GROUPS)} {incr group} {
  set mux [$block findInst "g_core_clock\\\[$group\\\].u_core_clock_mux.u_shift_mux"]
  if {$mux eq "NULL"} {
    utl::error FLW 941 "No clock multiplexer for group $group"
  }
  lappend group_roots [[$mux findITerm X] getNet]
}
set apb_root [[[$block findInst u_apb_clock_mux.u_shift_mux] findITerm X] getNet]
foreach net [concat $group_roots [list $apb_root]] {
  balance_walk $net
}
set ::balance_count 0
set ::balance_prefix clkbalance
estimate_parasitics -placement
sta::find_timing 1
balance_report before $group_roots core_clk

# Balance core_clk over the four groups to its latest register. The groups
# share their trees with the shift clocks, so this balances each shift group
# as well. A branch is delayed only when it is early by more than the
# tolerance, and then to just short of the latest register, since a delay
# chain may come out a little longer than planned.
#
# A chain's last stage drives the branch's loads more slowly than the
# stage that it replaces when the tree is built of small buffers, so one
# pass can leave branches late. Passes repeat, each to the latest register
# as measured again, until the spread is within the tolerance.
set tolerance [expr {$::env(CLOCK_BALANCE_TOLERANCE_NS) * 1e-9}]
set ::balance_margin 0.05e-9
set cells [balance_passes $group_roots core_clk $group_roots $tolerance]

# In shift the APB registers take shift_clk0 with group 0, through their
# own multiplexer at the west end. Delay their tree to group 0's latest
# shift_clk0 arrival, or with CLOCK_BALANCE_APB_CAPTURE at 1 balance it in
# capture as well, where it takes core_clk (balance_apb).
set group0_root [lindex $group_roots 0]
if {$::env(CLOCK_BALANCE_APB_CAPTURE)} {
  incr cells [balance_apb $apb_root $group_roots $tolerance 3]
} else {
  incr cells [balance_passes [list $apb_root] shift_clk0 [list $group0_root] $tolerance]
}
balance_report after [list $group0_root $apb_root] shift_clk0

# Bring every macro to one arrival just ahead of the earliest register. The
# macro trees are short, so most macros came out over half a nanosecond
# ahead, while a macro below a delayed branch came out late, and their spread
# alone broke the skew limit. A late macro first climbs its tree through
# buffers, never past its clock gate, and an early one is then delayed.
set lead [expr {$::env(MACRO_CLOCK_LEAD_NS) * 1e-9}]
lassign [balance_spread $group_roots core_clk] earliest latest
set macro_target [expr {$earliest - $lead - $::balance_margin}]
set macros {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] eq "BLOCK"} {
    lappend macros $macro
  }
}
set climbed 0
foreach macro $macros {
  set clock_pin [$macro findITerm A_CLK]

  # join the BIST clock pin, which the tree builder clustered apart
  set bist_pin [$macro findITerm A_BIST_CLK]
  if {[$bist_pin getNet] ne [$clock_pin getNet]} {
    $bist_pin disconnect
    $bist_pin connect [$clock_pin getNet]
  }

  set net [$clock_pin getNet]
  set time [balance_arrival $clock_pin core_clk]
  if {$time eq ""} {
    utl::error FLW 943 "No core_clk arrival at [$macro getName]/A_CLK"
  }
  while {$time > $macro_target} {
    set driver [balance_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate4sd[0-9])_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set time [balance_arrival $input core_clk]
  }
  if {$net ne [$clock_pin getNet]} {
    foreach name {A_CLK A_BIST_CLK} {
      set pin [$macro findITerm $name]
      $pin disconnect
      $pin connect $net
    }
    incr climbed
  }
}
if {$climbed} {
  estimate_parasitics -placement
  sta::find_timing 1
}
foreach macro $macros {
  set clock_pin [$macro findITerm A_CLK]
  set delay [expr {$macro_target - [balance_arrival $clock_pin core_clk]}]
  if {$delay > $::balance_margin} {
    set loads [list $clock_pin [$macro findITerm A_BIST_CLK]]
    incr cells [balance_delay [$clock_pin getNet] $delay 1 $loads]
  }
}
estimate_parasitics -placement
sta::find_timing 1
set macro_times {}
foreach macro $macros {
  lappend macro_times [balance_arrival [$macro findITerm A_CLK] core_clk]
}
set macro_times [lsort -real $macro_times]
puts [format "clock_balance: %d macros moved up, macros at %.3f to %.3f ns against %.3f ns planned" \
  $climbed [expr {[lindex $macro_times 0] * 1e9}] [expr {[lindex $macro_times end] * 1e9}] [expr {$macro_target * 1e9}]]
puts "clock_balance: $cells cells inserted"

# legalize the new cells
detailed_placement
global_connect
estimate_parasitics -placement
