# Test clock and shift clocks

create_clock -name test_clk -period 10.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.3 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# shift clocks at the gate outputs, group g rising on test_clk edge 2g+1
foreach group {0 1 2 3} {
  set gate [get_pins "u_shift_clocks.g_gate\[$group\].u_gate.u_gate/GCLK"]
  set first [expr {2 * $group + 1}]
  set edges [list $first [expr {$first + 1}] [expr {$first + 8}]]

  # Clock created on an inner pin: the shift clock of group g, one 5 ns pulse
  # in every four test_clk periods. The gate's only arc to GCLK is from CLK,
  # so the clock's latency cannot pass through the ring register that drives
  # the enable.
  create_generated_clock -name shift_clk$group -source [get_ports test_clk] -edges $edges $gate
  set_clock_uncertainty -setup 1.2 [get_clocks shift_clk$group]
  set_clock_uncertainty -hold 0.05 [get_clocks shift_clk$group]
}
