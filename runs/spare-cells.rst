Spare cells and closing run 6
=============================

Release 1.2 had no spare cells, so a functional change after it would have
needed new base layers. Closing run 6 (variant c6) adds them once, re-closes
the block with them, and takes in the findings of the hand-off review of
release 1.2.

Plan
----

``flow/scripts/spare_cells.tcl`` places 36 clusters of 17 cells at the end of
the floorplan stage, on the finished grid and before global placement, and
fixes them (placement status FIRM, FIXED in DEF). The pitch is 292.0 um, the
``SPARE_PITCH_UM`` of 300 rounded to 13 equal columns over the 3,796.32 um
core. Each column has a cluster a quarter of the band's height above its
south edge and one a quarter below its north edge (y = 321.1 and 533.2 um),
and the five columns in the middle region one more in each half of it above
and below the band (y = 109.5 and 744.8 um). A cell in the band is then at
most sqrt(146^2 + 106^2) = 180 um from a cluster. The specification's
Floorplan section gives the mix, which follows the cell counts of the
synthesized netlist (nand2, xnor2, inv, nand3, nor2, o21ai, a22oi and a21oi
are its most common logic cells after the buffers) with a scan register of
the design's reset type, a clock gate, a buffer and four tie cells. The 612
cells take 7,838 um^2, 1.1% of the standard-cell area.

Every input is tied to a tie cell of the same cluster, and no tie cell
drives more than eight inputs, the kit's fanout limit. Outputs are open. The
register's clock, data, scan data and scan enable are tied low and its
reset high, and the clock gate's clock, enable and scan enable low. The
gates, tie cells and the clusters' nets are dont_touch. The register and the
clock gate are not, because a dont_touch register stops the clock tree
builder ('signoff help closing').

Flow steps that see them:

============================ ================================================
step                         treatment
============================ ================================================
global and detailed placement fixed cells, not moved
remove_buffers, repair       dont_touch gates and nets, not resized or removed
tie cells beside their loads ``tie_cells.tcl`` skips fixed tie cells
scan stitching               ``scan_stitch.tcl`` skips ``spare_c*``
clock tree                   clock pins tied, so no spare is a sink
============================ ================================================

Checks that see them:

================================ ============================================
check                            treatment
================================ ============================================
``flow/check_placed.py`` (CI)    scan registers outside the chains counted
                                 without ``spare_c*``; new items check that
                                 every spare is fixed, tied in its own
                                 cluster and drives nothing, and, on a legal
                                 placement, that no cell is more than
                                 ``SPARE_REACH_UM`` (200 um) from a cluster
``tests/scan/chains.py``         spare registers and clock gates left out of
                                 the chains after a check that their CLK and
                                 SCE come from tie cells
``flow/checks/skew.tcl``         the spare clock pins, which carry no clock,
                                 allowed by name
``check_constraints.tcl`` (CI)   the same pins left out of the unclocked
                                 registers; it failed on them before
                                 (``FLW-0921 ... 36 endpoints, registers or
                                 clocks without constraints``)
sign-off equiv, gatesim          see below
================================ ============================================

Each of these names the spares alone (``spare_c[0-9]+_``), with its reason in
a comment. The new items of ``check_placed.py`` were seen to fail on a copy of
c6's placed database with one spare unfixed and two of their inputs rewired
(a throw-away script), and the reach item with a limit of 150 um::

    FAIL spare cells        spare_c06_nor0/B is not tied in its cluster; spare_c05_nand0 is PLACED; spare_c05_nand0/A is not tied in its cluster
    FAIL spare reach        farthest cell 180.9 um from a cluster (_58258_), limit 150 um

Closing run 6
-------------

Closing run 6 (variant c6) ran the whole flow with the clusters from the
floorplan on, at 8 threads (71 minutes). The spares came through every
stage as placed: ``flow/handoff/spare_cells.py`` found the 612 cells of the
floorplan at their places in ``6_final.odb``, all fixed, tied and
dont_touch, and the farthest of 44,147 cells 180.9 um from a cluster centre.

Sign-off stopped at the netlist. The tie nets had taken their tie cell's
name, which a Verilog module cannot hold beside the cell::

    ERROR equiv  error run: yosys exited with 1: .../layout/final.v:158932: ERROR: Cannot add
      cell `\spare_c00_hi0' because a signal with the same name was already created at .../final.v:40268.7-40268.20!

Verilator stopped the scan and memory tests in the same way. The tie nets
are now named after their cell with ``_net``. To read the rest of the run
before the flow ran again, a copy of c6's final database with the 144 nets
renamed (variant c6n, made by a throw-away script) went through sign-off and
the own checks: every sign-off check passed but the record, whose excepted
endpoints had moved with the shift constraints (below), and every own check
passed. The scan test ran with the spares off the chains (4,313 registers in
8 chains of 538 to 540, 0 mismatches).

Against closing run 5, c6n read::

    figures: ... setup_slack_ns=0.15365 hold_slack_ns=0.041436 ... power_mw=43.834

Setup fell from +0.201 to +0.154 ns and func hold from +0.055 to +0.041 ns.
The ECO stage saw the same figures on its own extraction (setup +0.154,
hold +0.050 ns) and stopped there, because it repairs until every endpoint
clears its margin (0.1 ns setup, 0.05 ns hold) and no further. Closing run
5's larger setup slack was what its placement happened to leave above that
margin. The ECO stage therefore has margins of its own now,
``ECO_SETUP_SLACK_MARGIN`` of 0.25 ns and ``ECO_HOLD_SLACK_MARGIN`` of
0.065 ns, so that sign-off, which read within 10 ps of the ECO's extraction
in both runs, ends at or above release 1.2's figures.

The skew within core_clk rose from 0.293 to 0.411 ns (limit 0.6 ns). The
balancer ended at 0.177 ns on its estimate. ``clock_arrivals.tcl`` and
``compare_arrivals.py`` on c6's clock-tree database against its routed
extraction::

    c6_cts.tsv: 4216 registers, error -0.124 to +0.170 ns (range 0.295, 5th to 95th percentile 0.244), estimated spread 0.276 ns

The error runs east to west along the trunk, from +0.02 to +0.04 ns on
average in the western 1,600 um to -0.13 ns in the eastern 600 um, so the
estimate still makes the long eastern branches slower than they route. The
tree stage's own repairs after the balancer took the estimated spread from
0.177 to 0.276 ns. The spares moved the placement and with it the tree, and
on this tree the remaining error of the clock wire estimate shows more than
on closing run 5's (range 0.150 ns there). This was not fixed in this
re-closure.
