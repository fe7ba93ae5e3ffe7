Integration notes
=================

Ilhabela-MOCO is delivered as one hardened block, ``moco``, to be placed
between range processing on the north and the angle FFT on the south. This
page tells you how to connect, power, program and test it. The ports and
registers are given in the interface specification, and the function in the
block specification.

Views
-----

``make handoff`` builds the views from a checkout into ``build/handoff``:

========================= ==========================================================
view                      content
========================= ==========================================================
moco.gds                  the layout, with the SRAM macros as the kit's cells
moco.lef                  the abstract, pins on Metal2 to Metal4 at the edges, TopMetal1 supply taps
moco_slow.lib, _typ, _fast timing models written one corner at a time
moco.v                    the final netlist
moco.spef                 parasitics at each corner
func.sdc, shift.sdc,      constraints of each mode
capture.sdc, bist.sdc
scan_chains.txt           chain order, group and shift clock of each chain
ir_func.png, ir_shift.png static IR maps of both workloads
========================= ==========================================================

Note that the views of the current release are not signed off. The README says
which items are still open.

Placement and supply
--------------------

The input pins lie on the north edge and the output pins on the south edge in
bus order, so the neighbours can abut with straight routing. All other pins are
on the west edge. Keep the strip's long edges free of your own routing below
TopMetal1, since the block uses Metal1 to Metal5 up to its edge.

The block's grid ends on TopMetal1. Join each of its six VDD and six VSS taps
(three on each long edge, at one sixth, one half and five sixths of the
length) from your TopMetal2 straps. The block's own static drop is held to
1.6% of the supply at its sign-off power, which is 2% at 1.25 times that
power. In your chip the drop of your grid adds to it, so share out your own
limit with that in mind.

Clocks and resets
-----------------

Drive core_clk at 120 MHz and apb_clk at up to 50 MHz from independent
sources. Both resets can be asserted at any time without a clock. Hold each
low for at least two cycles of its own clock. in_ready and out_valid stay low
until two core_clk edges after core_rst_n rises. An APB access issued during a
core reset waits in PREADY low and completes after it.

Software
--------

Program WINDOW, THRESHOLD, GAIN and LOCK_TOL before traffic starts, or at any
time later. Each TDM cycle uses the values in force when its first beat is
accepted. Read PHASE and STATUS after each cycle to follow the loop, and
CYCLES to see how many cycles were updated or abandoned. TAG_ERROR is set when
the source breaks the beat order. The block drops the cycle, waits for the next
slot 0, bin 0 and goes on.

Memory test
-----------

Raise bist_en to run March C- on all 12 banks. The cycle in flight is lost and
out_valid falls at once. bist_done rises 10,250 core cycles after bist_en, and
bist_fail then shows whether any bank failed. The BIST register gives the
failing banks. Lower bist_en to return to normal operation. The block then
waits for the first beat of a new cycle.

Scan test
---------

Full scan runs in eight chains, two for each of four shift groups along the
strip. Chains 2g and 2g+1 run on shift clock g. The block divides test_clk by
four into shift_clk0 to shift_clk3, whose rising edges come 10 ns apart.

To shift:

1. Stop test_clk and core_clk low, set test_mode high and scan_en high, and
   wait one shift period (40 ns).
2. Start test_clk. The first test_clk edge gives shift_clk0, the next
   shift_clk1, and so on. test_phase is high in the test_clk period that ends
   with each shift_clk0 edge, so you can check the phase at any time.
3. Apply scan_in[2g] and scan_in[2g+1] and read scan_out of group g within the
   16 ns budget after shift_clk g.

To capture, stop test_clk low, lower scan_en, wait one shift period, and give
core_clk pulses with test_mode still high. The reset synchronizers are
bypassed in test mode, so core_rst_n and apb_rst_n act directly.

scan_en holds A_MEN and A_BIST_MEN of every macro low, so a shift neither
reads nor writes the arrays. A capture pulse uses the enables, address and
data that the chains hold, so the snapshot contents are undefined after a
capture. Load patterns whose collar registers keep A_BIST_EN unchanged from
the last shift edge, or idle the macro ports in the capture cycle, because the
macro needs an idle cycle on both ports after each change of A_BIST_EN.
