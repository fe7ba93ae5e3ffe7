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
builder, as the sign-off command's notes on closing warn.

Flow steps that see them:

============================== ================================================
step                           treatment
============================== ================================================
global and detailed placement  fixed cells, not moved
remove_buffers, repair         dont_touch gates and nets, not resized or removed
tie cells beside their loads   ``tie_cells.tcl`` skips fixed tie cells
scan stitching                 ``scan_stitch.tcl`` skips ``spare_c*``
clock tree                     clock pins tied, so no spare is a sink
============================== ================================================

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

Closing run 7
-------------

Closing run 7 (variant c7, commit 1b48480) is closing run 6 with the tie nets
renamed and the ECO's own margins, from the floorplan on (61 minutes to
GDS). Up to the detailed route it repeated closing run 6 (the same worst
slack of -0.139 ns before the ECO). The ECO then added 169 cells and resized
7 in its first round and added 25 hold buffers in its second::

    eco: after, slow corner setup 0.257 ns hold 0.157 ns, fast corner setup 2.802 ns hold 0.065 ns

``signoff run signoff/moco.toml -j 8 -D variant=c7 --record`` ended in
SIGNOFF PASS with 29 checks::

    figures: ... cell_area_um2=7.1988e+05 wire_length_um=2.8351e+06 power_mw=43.88 period_ns=8.333
      setup_slack_ns=0.25695 hold_slack_ns=0.059172 timed_endpoints=41190 exceptions=32 excepted_endpoints=3122

The shift mode's hold figure is now a register's, +0.065 ns at
``u_readout.g_entry[1].entry_data[75]$_DFF_P_/SCD`` at the fast corner, as
the held inputs are bounded at the registers that they reach (the
constraints document, section on shift mode).

=================================== ============== ============== ==============
figure                              release 1.2    closing run 6  closing run 7
=================================== ============== ============== ==============
setup, slow corner                  +0.201 ns      +0.154 ns      +0.257 ns
hold, func (fast corner)            +0.055 ns      +0.041 ns      +0.060 ns
hold, capture (fast corner)         +0.055 ns      not read       +0.059 ns
hold, shift (fast corner)           +0.006 ns      not read       +0.065 ns
                                    (diode pin)                   (register)
core_clk skew (limit 0.6 ns)        0.293 ns       0.411 ns       0.415 ns
port skew, core_clk in func         0.091 ns       not read       0.135 ns
hold buffers                        1.96%          2.09%          2.32%
utilization                         51.86%         52.10%         52.16%
standard cells                      44,157         44,147         44,950
power                               43.26 mW       43.83 mW       43.88 mW
=================================== ============== ============== ==============

Setup and hold hold release 1.2's figures or better. The skew within
core_clk does not (see closing run 6), and the port skew of core_clk rose
with it, well inside its 0.5 ns limit. ``make -k checks VARIANT=c7`` passed
every own check: utilization 52.156%, hold buffers 2.32%, core_clk skew
0.415 ns (macros 0.282 ns, shift groups 0.179 to 0.253 ns), the write bus, the
scan test with the spares off the chains, the memory test, and the drop at
1.25 times the shift and functional workloads' power (0.26% and 0.27%,
0.44% and 0.46%).

Trial of a metal-only change
----------------------------

``make spare-trial VARIANT=c7`` (``flow/eco/spare_trial.mk``, 4 threads) copied
closing run 7's final database into variant c7trial and ran
``flow/eco/spare_trial.tcl`` on it. The script picks the nearest free spare
buffer to a net whose driver and one combinational load, off the clock tree
and with at least 1 ns of setup slack, lie within 25 um of it. It clears
dont_touch on the buffer and its tie net, moves the buffer's input from the
tie net to the driver and puts its output on the load, restores dont_touch,
destroys the wires of the three touched nets, routes them incrementally, and
stops on any router fault, open net or antenna violation, since a diode would
be a base-layer change::

    spare_trial: spare_c32_buf0 between driver _71595_/X and load _71657_/B on net _30066_, 11.6 um from pin to pin
    spare_trial: cleared and restored dont_touch on spare_c32_buf0 and net spare_c32_lo1_net
    spare_trial: after, setup 0.257 ns, TNS 0.000 ns, 0 endpoints; hold 0.065 ns, TNS 0.000 ns, 0 endpoints
    spare_trial: load _71657_/B after, setup 2.748 ns, hold 0.345 ns (before 2.853 and 0.308)
    spare_trial: done in 563 s

ORFS then wrote the final database and GDS of c7trial, ``spare_cells.py`` wrote
its list with the buffer marked as used (every other check as on c7), and
sign-off's frozen check compared it with closing run 7's final database
(``signoff/spare_trial.toml``, keep base_layers and placement)::

    signoff run signoff/spare_trial.toml --only frozen -D variant=c7trial -D base=c7 -j 4 --out build/signoff/spare-trial
    PASS  frozen       2 of 2 items passed, 80 s
    base_layers: 0 changes
    placement: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=92

The base of closing run 7 takes a change in metal alone: a spare cell was
joined into a live net, timed and routed with every cell in place and no
base layer changed. Sign-off ran only its frozen check on c7trial; its DRC,
LVS and timing checks were not run on it, and its timing comes from the
trial's own extraction.

The router rerouted 92 nets, not three. When the detailed router takes up a
routed database, it reads about 200 Metal1 spacing faults between clock nets,
which have a double-spacing rule, and the supply rails, and clears them in its
fourth pass by rerouting those clock nets (closing run 6's trial: 95 nets
changed, 85 of them clock nets). The flow's ECO stage meets the same faults.
The sign-off DRC of every final layout passed, so these looked like faults
of the router's reading alone; the run record *Clock-net spacing read by the
router* later showed that they are (each lies between a tapered Via1 pad at a
clock cell's output and that cell's own supply finger, at no less than the
kit's spacing). The trial was changed after release 1.3 to hold every other
net's wires (next section).

Trial with the other wires held
-------------------------------

After release 1.3, at commit e9abc1a, ``flow/eco/spare_trial.tcl`` no longer
routes in the trial's own session. After the same edit it writes the patched
database as DEF and routes the changed nets in a scratch session
(``flow/eco/spare_route.tcl``), which reads that DEF and turns every other
routed net into special wiring, shape by shape from its wire path (vias are
held at their places and checked against their shapes), so that neither
router can move it. A held net that the detailed router still finds too
close to a new wire is named in a conflicts file, and the trial starts the
scratch session again with that neighbour released, in up to three rounds.
The new wires are then loaded into the trial's database operation by
operation (``flow/eco/wire_transfer.tcl``) and read back against the scratch
session's; nothing else in the database is rewritten.

The wire transfer has a test of its own, ``make wire-transfer-test
VARIANT=c7`` (``tests/eco/wire_transfer.tcl``): it dumps, destroys and loads
again the wires of all 44,833 routed nets of closing run 7, and the DEF
written before and after is equal. It also gives the load five bad inputs (an
unknown operation, a net that still has a wire, a missing net, a missing via
and a rule without a path) and the dump a missing net; each stopped it::

    wire_transfer test: round trip of 44833 routed nets, DEF equal: 1
    wire_transfer test: bad input 'unknown_op' stopped the load: wire_transfer: unknown line: arc 1 2 3
    wire_transfer test: bad input 'no_via' stopped the load: wire_transfer: no technology via NoSuchVia
    wire_transfer test: PASS

The trial ran on closing run 7 as variant c7trial2 (4 threads)::

    make -f flow/eco/spare_trial.mk SPARE_BASE=c7 SPARE_CORES=4 SPARE_VARIANT=c7trial2 SPARE_OUT=build/signoff/spare-trial2

It picked the same buffer and load as c7trial. In the first round the router
left two Metal2 spacing faults between the buffer's new output net and the
held net ``_30128_``, the load gate's own output, whose Metal2 wire passes
the buffer's output pin; it stopped after its iterations with them. The
second round released ``_30128_`` and routed the four nets clean::

    spare_route: held 44831 nets as special wiring, 551155 shapes; routing 3 nets: _30066_ eco_spare_c32_buf0 spare_c32_lo1_net
    spare_route: detailed_route left 2 violations against held nets _30128_
    spare_trial: round 1, released the neighbours _30128_
    spare_route: held 44830 nets as special wiring, 551144 shapes; routing 4 nets: _30066_ _30128_ eco_spare_c32_buf0 spare_c32_lo1_net
    spare_trial: routed in 2 rounds; rerouted nets _30066_ spare_c32_lo1_net eco_spare_c32_buf0 _30128_
    spare_trial: after, setup 0.257 ns, TNS 0.000 ns, 0 endpoints; hold 0.065 ns, TNS 0.000 ns, 0 endpoints
    spare_trial: load _71657_/B after, setup 2.721 ns, hold 0.351 ns (before 2.853 and 0.308)
    spare_trial: done in 580 s

The new wires lie on Metal1 to Metal3 (5.3 um for the buffer's output, 16.8
um for the driver's net, 22.9 um for the tie net and 32.1 um for the
released neighbour). The frozen check::

    PASS  frozen       2 of 2 items passed, 72 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

So the change rerouted the three nets that it touches and one neighbour, in
place of 92 nets. Every sign-off check then ran on the trial's database
(``make -f flow/eco/spare_trial.mk spare-trial-full``, 4 jobs; the start's
synthesis netlist is the equivalence reference, since the change adds a
buffer)::

    signoff run signoff/spare_trial.toml -D variant=c7trial2 -D base=c7 -j 4 --out build/signoff/spare-trial2-full
    PASS  equiv        6 of 6 items passed, 94 s
    PASS  routing      6 of 6 items passed, 405 s
    PASS  lvs          10 of 10 items passed, 733 s
    PASS  slack        75 of 75 items passed, 1078 s
    PASS  drc          3 of 3 items passed, 1249 s
    PASS  clocks       38 of 38 items passed, 1314 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for spare_trial: run once with --record, and commit it
    SIGNOFF FAIL spare_trial (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Setup slack was +0.257 ns and hold +0.059 ns, as on closing run 7. The
record check had no figures for this configuration, so the same run was
repeated with ``--record``, which wrote the spare_trial rows of
runs/signoff.csv::

    signoff run signoff/spare_trial.toml -D variant=c7trial2 -D base=c7 -j 4 --record --out build/signoff/spare-trial2-record
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spare_trial: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures equal the first run's and closing run 7's (setup +0.257 ns, hold
+0.059 ns, power 43.88 mW, 719,878 um2 of cells; wire 2,835,150 um against
2,835,140 um). The base of release 1.3 thus took a change in metal alone that
signs off, with every other wire kept. The trial is one buffer in a net with
2.9 ns of slack; it shows nothing about a change that needs more spares than
a cluster holds, or a route through a crowded region, where more neighbours
would be released.

The list, the trial and the frozen check were first run on closing run 6.
There the frozen check stopped at the tie net names (above); on a copy with
the nets renamed (c6tie) it passed in the same way (0 changes to the base
layers and placement, 94 nets rerouted). ``spare_cells.py`` was seen to fail
on copies with one spare moved by one site, one input rewired to another
cluster's tie cell, one spare set to PLACED, the reach limit at 150 um, and on
the trial's database without the used buffer named::

    FAIL placement spare_c07_nand1 moved from (741.600, 317.520) MX to (742.080, 317.520) MX
    FAIL ties spare_c07_nor0/B is on spare_c08_hi0, not on a tie cell of its cluster
    FAIL placement spare_c20_buf0 is PLACED, not FIRM
    FAIL ties spare_c32_buf0/A is on _30066_
