Placement run 3
===============

Run 3 (commit 556f58b, variant base) went from synthesis through detailed
placement with ``make -f flow/Makefile place check reports``. It is the first
run whose placement stage repairs setup after legalization
(``flow/scripts/place_repair.tcl``). Timing is the slow corner (1.08 V,
125 C) with 5% OCV, ideal clocks and placement parasitics, as in runs 1
and 2.

Cause and fix
-------------

Runs 1 and 2 failed at the readout's slot and lane selection, which
reached the lane input registers through chains of ``sg13g2_buf_1`` from
the stock repair of slew and fanout. The stock flow runs no timing repair
before the clock tree. Run 3 adds ``repair_timing -setup`` at placement,
with hold left to the stage after the tree, where the clocks are real. The
repair removed 32 buffers, inserted 38, sized up 161 cells and swapped pins
on 18::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -4.384 |      -51.8 |     -558.7 |    327 | u_readout.g_lane\[0\].sample\[4\]$_DFF_P_/D
    final |      32 |     161 |       38 |      0 |    18 |    +0.0% |    0.000 |      -10.0 |        0.0 |      0 | u_correlator.product_carry\[15\]$_DFF_P_/D

The repair ended at zero slack, and legalization afterwards cost 48 ps.

Results
-------

===== ======== ========= ============ ===================== ============ ==============
run   WNS ns   TNS ns    endpoints    standard cells, um2   utilization  chains
===== ======== ========= ============ ===================== ============ ==============
2     -4.384   -558.7    327          41,386 / 617,018      48.9%        8 x 538-540
3     -0.048   -0.144    5            41,392 / 617,585      48.9%        8 x 538-540
===== ======== ========= ============ ===================== ============ ==============

The worst setup slack is within the target of about 5% of the period
(-0.42 ns). The five endpoints left are in the rotator lane's row adder and
the correlator's product, 29 to 37 cells deep::

    -0.048   37     u_readout.g_lane[1].sample[5]$_DFF_P_/Q          u_readout.g_lane[1].u_lane.row_sum[0][48]$_DFF_P_/D
    -0.045   29     u_correlator.imaginary$_DFF_PN0_/Q               u_correlator.product_carry[12]$_DFF_P_/D

``flow/check_placed.py`` passed every check on ``3_place.odb``: outline,
aspect 4.491, utilization 48.9% (limit 53%), macro rows and pin edges,
keep-outs, pin sides, supply taps and pins, grid, layers, no TopMetal2, and
chains of 538 to 540 registers (spread 0.4%). The constraint check found
every endpoint constrained and every register clocked. The layout is in
``doc/placed.png``.
