Clock-net spacing read by the router
====================================

Clock tree synthesis gives 267 clock nets of the block a non-default rule
(``CTS_NDR_0`` to ``CTS_NDR_95`` in the final DEF, all alike). On Metal1 the
rule asks for a width of 0.16 um and a spacing of 0.36 um, twice the kit's
minimum Metal1 space of 0.18 um (rule M1.b, and the 0.18 um entry of the
technology LEF's spacing table for a parallel run below 1 um). The rule is
the clock tree tool's default: ``CTS_ARGS`` in ``flow/config.mk`` has no
``-apply_ndr``, and no flow script makes a rule. The routed block has no
Metal1 wire, so every Metal1 shape of a clock net is the Metal1 pad of a Via1
on a cell pin (827 pads on the 267 nets). Where the detailed router lands a
pad at a pin under the default rule, it writes that path as ``TAPER`` in DEF
(180 of the 827 pads).

Whenever the detailed router takes up a routed database in a new session,
it reports about 200 Metal1 spacing faults between clock nets and VDD or VSS,
keeps them through its first three passes and clears them in the fourth by
rerouting those clock nets. This record settles whether the faults are real.
They are not.

What the logs show
------------------

Release 1.3 repeated closing run 7 (c7) stage by stage, and both builds give
the same counts. In the release build (``make release JOBS=8``, 2026-12-25,
run record *Release 1.3*) the ECO stage's first session reads
``5_2_drt.odb`` (``5_2_eco.log``, written at 01:36 UTC, 0th iteration)::

    [INFO DRT-0199]   Number of violations = 1047.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3 Metal4 Metal5
    Metal Spacing      310      0    166      0      7      1      1

The 3rd iteration leaves no Metal1 fault, and the session ends with none.
After the antenna diodes, the same session calls the router again without
reading the design back (no DRT-0150 line), and its 0th iteration finds 70
faults, none on Metal1. The second ECO session reads the first one's output,
``5_2_eco1.odb``, and finds the faults again (``5_2_eco2.log``, 01:47 UTC)::

    Viol/Layer      Metal1 Metal2   Via2 Metal3
    Metal Spacing      190    134      0      1

Closing run 7's own ECO logs (c7, 01:28 and 01:40 UTC) give 310 and 190.
The first spare-cell trial read closing run 7's final database (c7trial,
``6_0_spare_trial.log``, 00:56 UTC, 194 Metal1 and 28 Metal2 spacing
faults). The second trial (c7trial2, 04:38 UTC) holds every other net as special wiring, which the router
treats as fixed shapes, and its router reported only Metal2 faults against
the changed nets. The marker files of these runs were rewritten by their
last pass and are empty, so the faults were read again for this record.

Reading the final database again
--------------------------------

The router was run on release 1.3's final database (``6_final.odb`` of the
clean build in run record *Release 1.3*) in a scratch folder,
``build/clock-spacing``, with 4 threads::

    read_db <release build>/flow/results/ihp-sg13g2/moco/base/6_final.odb
    set_thread_count 4
    detailed_route -output_drc final_dr0.rpt -droute_end_iter 1 -verbose 1

It ran from 09:26:57 to 09:34:42 (UTC, 2026-12-25) and found the same
faults in both iterations::

    [INFO DRT-0199]   Number of violations = 222.
    Viol/Layer      Metal1 Metal2
    Metal Spacing      194     28

Each Metal1 marker names one clock net and one supply, for example::

    violation type: Metal Spacing
        srcs: net:clknet_0_g_bank\[8\].u_bank.read_clock net:VDD
        bbox = (215.6800, 634.0550) - (215.8950, 634.3450) on Layer Metal1

``flow/diagnose/clock_rail_spacing.py`` measures these markers on the same
database. It reads the clock nets' pads from their wires, with the taper
state of each path, the clock nets' own pin shapes, and every Metal1 supply
shape: the grid's rails and vias and the cells' own VDD and VSS pins. For
each marker it finds the clock shape and the supply shape at its two edges
and their edge-to-edge distance. It fails on a marker that it cannot
explain, on a pad under the rule that sticks out of its pin within the
rule's spacing of a supply, and on any distance below the kit's minimum::

    openroad -python -threads 4 flow/diagnose/clock_rail_spacing.py \
        <release build>/flow/results/ihp-sg13g2/moco/base/6_final.odb \
        build/clock-spacing/final_dr0.rpt build/clock-spacing/final_markers.tsv

It ran at 09:43:54 (UTC, 2026-12-25, 19 s)::

    clock_rail_spacing: 1104730 Metal1 supply shapes, 267 routed nets with a non-default rule, 827 of their Metal1 route shapes (180 tapered, 0 wires or patches)
    clock_rail_spacing: route shapes within the rule's spacing of a supply: sticking out of their pins 93 tapered and 0 under the rule, inside them 3 tapered and 123 under the rule
    clock_rail_spacing: 222 markers in build/clock-spacing/final_dr0.rpt, 194 on Metal1, 28 on other layers (Metal2), not judged here
    clock_rail_spacing: 194 markers on 90 nets, 117 measured from the clock pin, 0 against a rail, distances 0.180 to 0.300 um
    clock_rail_spacing: PASS, every marker is a tapered route shape at a clock pin, or that pin, and meets the kit's minimum

Given the same report with the first marker moved 5 um east (09:44:13
UTC), it failed::

    clock_rail_spacing: FAIL, 1 markers unexplained, such as clknet_0_g_bank\[8\].u_bank.read_clock VDD at (220680, 634055, 220895, 634345): no clock and supply shapes at its edges

At 09:44:32 (UTC) it also failed on a missing database (``no database``),
a missing report (``cannot read``) and an empty report (``no Metal1
marker``).

Cause
-----

Every one of the 194 markers lies inside a clock cell: 81 clock buffers
(``sg13g2_buf_16``) and 9 clock gates (``sg13g2_slgcp_1``). Each is the
marked net's driver, and the clock pin at the marker is its output (``X``
or ``GCLK``), as a scratch query of the same database showed for all 194.
The supply shape is always one of that cell's own VDD or VSS fingers (0.185
or 0.26 um wide, 1.4 to 1.8 um long), never a rail. The clock
shape is a tapered Via1 pad that sticks out of the output pin by 5 to 135 nm
(77 markers, 0.215 or 0.300 um from the finger), or the output pin itself
next to such a pad (117 markers, 0.180 or 0.250 um). Those pin distances are
the library cells' own layout.

The router forms max rectangles of a net's merged pin and pad shapes and
applies the rule's spacing to every rectangle that the fixed pin does not
cover entirely, unless the rectangle is tapered. When it routes a pad, it
marks it tapered, and the same session finds nothing, as the ECO stage's
second call shows. A new session reads the wires from the database without
that mark, so a pad that sticks out of its pin, and the part of the pin
joined to it, is checked at 0.36 um against the cell's own fingers. In the
OpenROAD source, ``io::Parser::updateNetRouting`` passes over a path's RULE
record, and ``FlexGCWorker::Impl::checkMetalSpacing_prl`` waives the rule's
spacing only for fixed or tapered rectangles. Pads inside a pin are covered
by the fixed pin and give no marker, and rails and pins are fixed shapes, so
the rule is never applied to them from their own side. With the other nets
held as special wiring (c7trial2), the clock pads are fixed shapes too, and
no Metal1 fault appears.

Where the router kept the rule, it kept the spacing. Of the pads that stick
out of their pins, none under the rule comes within 0.36 um of a supply
shape, and the 123 ruled pads nearer than that lie inside their pins.

Sample
------

Twenty-four of the markers, one per net, spread along the strip (x from 214
to 3120 um). The distance is edge to edge between the clock shape at the
marker (the tapered pad or the output pin joined to it) and the cell's
supply finger. The kit's minimum is rule M1.b, since no pair has a parallel
run over 1 um beside a line wider than 0.3 um (rule M1.e).

.. list-table::
   :header-rows: 1

   * - Clock net
     - Supply finger
     - x, y (um)
     - Clock edge
     - Distance (um)
     - Rule spacing (um)
     - Kit minimum (um)
   * - ``clknet_0_g_bank[10].u_bank.address_clock``
     - VDD of ``clkbuf_0_g_bank[10].u_bank.address_clock``
     - 213.87, 575.40
     - pad
     - 0.215
     - 0.360
     - 0.180
   * - ``clknet_0_apb_clock``
     - VDD of ``clkbuf_0_apb_clock``
     - 290.30, 470.05
     - pin
     - 0.180
     - 0.360
     - 0.180
   * - ``u_regs.gain_clock``
     - VSS of ``u_regs.u_gain_gate.u_gate``
     - 605.02, 503.58
     - pad
     - 0.300
     - 0.360
     - 0.180
   * - ``clknet_0_g_bank[4].u_bank.address_clock``
     - VDD of ``clkbuf_0_g_bank[4].u_bank.address_clock``
     - 648.64, 588.84
     - pin
     - 0.250
     - 0.360
     - 0.180
   * - ``clknet_0_u_tracker.row_clock``
     - VSS of ``clkbuf_0_u_tracker.row_clock``
     - 678.45, 358.26
     - pad
     - 0.215
     - 0.360
     - 0.180
   * - ``clknet_2_1_0_g_bank[10].u_bank.clock``
     - VSS of ``clkbuf_2_1_0_g_bank[10].u_bank.clock``
     - 770.09, 517.02
     - pin
     - 0.250
     - 0.360
     - 0.180
   * - ``clknet_1_1_0_u_regs.active_clock``
     - VSS of ``clkbuf_1_1_0_u_regs.active_clock``
     - 853.71, 503.58
     - pad
     - 0.215
     - 0.360
     - 0.180
   * - ``clknet_0_u_mbist.address_clock``
     - VDD of ``clkbuf_0_u_mbist.address_clock``
     - 1064.92, 369.11
     - pin
     - 0.180
     - 0.360
     - 0.180
   * - ``clknet_0_g_bank[0].u_bank.read_clock``
     - VDD of ``clkbuf_0_g_bank[0].u_bank.read_clock``
     - 1088.81, 636.53
     - pin
     - 0.250
     - 0.360
     - 0.180
   * - ``u_correlator.square_clock``
     - VSS of ``u_correlator.u_square_gate.u_gate``
     - 1166.62, 511.14
     - pad
     - 0.300
     - 0.360
     - 0.180
   * - ``u_readout.g_set[1].u_set_gate.gated_clock``
     - VSS of ``u_readout.g_set[1].u_set_gate.u_gate``
     - 1563.11, 668.22
     - pad
     - 0.300
     - 0.360
     - 0.180
   * - ``clknet_0_u_readout.g_lane[0].u_lane.out_clock``
     - VSS of ``clkbuf_0_u_readout.g_lane[0].u_lane.out_clock``
     - 1593.43, 161.70
     - pin
     - 0.250
     - 0.360
     - 0.180
   * - ``clknet_1_1_0_u_readout.g_lane[0].u_lane.row_clock``
     - VDD of ``clkbuf_1_1_0_u_readout.g_lane[0].u_lane.row_clock``
     - 1721.44, 422.52
     - pin
     - 0.250
     - 0.360
     - 0.180
   * - ``clknet_1_0_1_u_readout.g_entry[2].entry_clock``
     - VDD of ``clkbuf_1_0_1_u_readout.g_entry[2].entry_clock``
     - 1744.05, 44.52
     - pad
     - 0.215
     - 0.360
     - 0.180
   * - ``u_writer.input_clock``
     - VSS of ``u_writer.u_input_gate.u_gate``
     - 1922.62, 494.34
     - pad
     - 0.300
     - 0.360
     - 0.180
   * - ``clknet_0_u_readout.g_entry[2].entry_clock``
     - VDD of ``clkbuf_0_u_readout.g_entry[2].entry_clock``
     - 1925.60, 91.56
     - pin
     - 0.250
     - 0.360
     - 0.180
   * - ``clknet_0_u_readout.g_entry[1].entry_clock``
     - VDD of ``clkbuf_0_u_readout.g_entry[1].entry_clock``
     - 1944.38, 76.93
     - pin
     - 0.180
     - 0.360
     - 0.180
   * - ``u_correlator.real_clock``
     - VSS of ``u_correlator.u_real_gate.u_gate``
     - 2052.21, 728.70
     - pad
     - 0.300
     - 0.360
     - 0.180
   * - ``clknet_2_3_0_u_readout.g_lane[1].u_lane.row_clock``
     - VDD of ``clkbuf_2_3_0_u_readout.g_lane[1].u_lane.row_clock``
     - 2084.53, 422.03
     - pin
     - 0.180
     - 0.360
     - 0.180
   * - ``clknet_1_1_1_u_readout.g_entry[4].entry_clock``
     - VSS of ``clkbuf_1_1_1_u_readout.g_entry[4].entry_clock``
     - 2152.05, 78.54
     - pad
     - 0.215
     - 0.360
     - 0.180
   * - ``clknet_2_2_0_u_writer.input_clock``
     - VDD of ``clkbuf_2_2_0_u_writer.input_clock``
     - 2251.48, 507.85
     - pin
     - 0.180
     - 0.360
     - 0.180
   * - ``clknet_0_g_bank[3].u_bank.data_clock``
     - VSS of ``clkbuf_0_g_bank[3].u_bank.data_clock``
     - 2720.79, 229.74
     - pin
     - 0.250
     - 0.360
     - 0.180
   * - ``clknet_2_3_0_u_readout.g_transport[0].u_transport_gate.gated_clock``
     - VDD of ``clkbuf_2_3_0_u_readout.g_transport[0].u_transport_gate.gated_clock``
     - 2776.49, 483.00
     - pin
     - 0.250
     - 0.360
     - 0.180
   * - ``clknet_1_1_2_g_bank[11].u_bank.clock``
     - VSS of ``clkbuf_1_1_2_g_bank[11].u_bank.clock``
     - 3119.73, 344.82
     - pad
     - 0.215
     - 0.360
     - 0.180

Over all 194 markers the distances are 0.180 um (46, pin), 0.215 um (67,
pad), 0.250 um (71, pin) and 0.300 um (10, pad). The whole table is
``build/clock-spacing/final_markers.tsv``.

Conclusion
----------

The faults are not real, and release 1.3 has no clock spacing miss to carry
into the next base-layer release. Every marked clock shape meets the kit's
minimum (0.180 um at the least, against 0.18 um), the sign-off DRC passed on
release 1.3 (run record *Release 1.3*), and the supply shapes
are the clock cells' own fingers, where the double spacing cannot apply. The
pads involved are the ones that the router itself tapered and wrote as
``TAPER``. The faults come from the router's reading of wires that it did
not route in the same session.

The reading still costs a rerouting: any session that takes up the routed
database (the ECO stage, and the first spare-cell trial) reroutes about 90
clock nets in its fourth pass. The held-wire spare trial avoids that.

Not checked
-----------

- The 28 Metal2 faults of the same reading, on clock nets against signal
  nets and against themselves, were not examined.
- The router's source was read from the public OpenROAD repository, not
  from the installed build (26Q2). The installed build's behaviour is shown
  only by the runs above.
- Only release 1.3's final database was measured. The ECO stage's inputs
  (``5_2_drt.odb``, ``5_2_eco1.odb``) and closing run 7 were read from their
  logs alone.
- ``drt::check_drc`` on the same database, which leaves the rule's spacing
  out while tapering is on, wrote an empty report (09:25:24 to 09:26:34
  UTC). It prints no count and was not tried on a database with a known
  fault, so it is not counted as evidence.
- The sign-off DRC was not run again for this record.


Release 1.5's final database
----------------------------

Release 1.5 rebuilt every layer with a new clock tree (runs/clock-power.rst).
The same reading ran on the final database of trial t7 (``6_final.odb``,
whose flow release 1.5 repeats) in ``build/clock-spacing15``, with 4
threads, from 17:21:48 to 17:27:30 UTC on 2026-12-25. Both iterations found::

    [INFO DRT-0199]   Number of violations = 314.
    Viol/Layer      Metal1 Metal2
    Metal Spacing      163    151

The new tree has 201 nets with the non-default rule, against 267, and 951
Metal1 pads on them, 274 of them tapered. By the nets that each marker names:

======== ==================================== =======
layer    between                              markers
======== ==================================== =======
Metal1   a clock net and VDD or VSS           132
Metal1   a clock net and a cell (inst:)       29
Metal1   VDD and a signal net                 2
Metal2   a clock net and itself               61
Metal2   two clock nets                       47
Metal2   a clock net and a signal net         43
======== ==================================== =======

``clock_rail_spacing.py`` measured 134 of the Metal1 markers, on 55 nets:
each lies between a clock pad and the supply finger of the clock cell that
the pad sits on (92 measured from the clock pin itself), none against a
rail, at 0.180 to 0.300 um, so none is under the kit's 0.18 um. The script
then failed, as it must, on the 29 markers that name a cell rather than a
net ("no net with a non-default rule"), which it cannot measure; these and
the two VDD-to-signal markers were not measured.

The Metal2 markers of t7 were classified only. Their boxes are 0.05 to
0.29 um across, which is not the distance between the two shapes. Every
class was measured on trial t8, below.

Trial t8
~~~~~~~~

Trial t8 is t7's routed database after the ECO, and it is the candidate
final database of release 1.5. The same reading ran on it
(``build/clock-spacing-t8/read.tcl``, 4 threads) from 19:58:33 to 20:03:17
UTC on 2026-12-25, and both iterations found::

    [INFO DRT-0199]   Number of violations = 295.
    Viol/Layer      Metal1 Metal2
    Metal Spacing      163    132

``clock_rail_spacing.py`` measured 134 of the Metal1 markers, on 55 nets
(92 from the clock pin), at 0.180 to 0.300 um, and failed on the other 29
(``build/clock-spacing-t8/spacing.log``, written at 20:05 UTC)::

    clock_rail_spacing: FAIL, 29 markers unexplained, such as None Metal Spacing clknet_0_u_correlator.operand_clock at (2350170, 614605, 2351145, 614930): no net with a non-default rule

``flow/diagnose/clock_net_spacing.py`` measures every marker of the report.
For each marker it takes the shapes of the two sources near the box on the
marker's layer. A net gives its routed wires, via pads and patches, its
pins and ports, and its special wiring. A cell named by ``inst:`` gives the
obstructions of its master and any unconnected pin, placed by the
instance's transform. The shapes of each source are merged, and KLayout's
region checks give the closest pair of edges whose gap lies across the box.
The script reports that pair's Euclidean distance and parallel run
(negative from corner to corner), and a net named alone is measured against
itself as a notch or space. The kit's rules are then run on the two sources
in the form of the kit's deck, so that the wide-metal rules (M1.e, M1.f,
M2.e, M2.f) apply wherever their width and parallel run are met. The
spacing of the non-default rule is read from the net's rule in the
database. The script fails on an unparsed line, a source missing from the
database, a marker whose box no pair of shapes within the rule's spacing
crosses, and any distance below the kit's rule::

    openroad -python -threads 4 flow/diagnose/clock_net_spacing.py \
        <t8 build>/flow/results/ihp-sg13g2/moco/t8/6_final.odb \
        build/clock-spacing-t8/final_dr0.rpt build/clock-spacing-m2/final_markers.tsv

It ran from 20:20:02 to 20:20:07 UTC (2026-12-25)::

    clock_net_spacing: 295 markers in /var/cache/moco-build/clock-spacing-t8/final_dr0.rpt, 0 unparsed lines
    clock_net_spacing: 116 sources, 2172 wire, patch, via, port and cell shapes near their markers
    clock_net_spacing: 4425 pin shapes near their markers
    clock_net_spacing: searching pairs closer than 0.360 um on Metal1, 0.420 um on Metal2
    clock_net_spacing: clock-cell: 29 markers on Metal1, 29 measured, 0.225 to 0.290 um (least run), kit rule M1.b 0.180 um, non-default rule 0.360 um
    clock_net_spacing: clock-clock: 43 markers on Metal2, 43 measured, 0.230 to 0.356 um (least run), kit rule M2.b 0.210 um, non-default rule 0.420 um
    clock_net_spacing: clock-itself: 52 markers on Metal2, 52 measured, 0.220 to 0.330 um (least notch), kit rule M2.b 0.210 um, non-default rule 0.420 um
    clock_net_spacing: clock-signal: 37 markers on Metal2, 37 measured, 0.220 to 0.416 um (least run), kit rule M2.b 0.210 um, non-default rule 0.420 um
    clock_net_spacing: clock-supply: 134 markers on Metal1, 134 measured, 0.180 to 0.300 um (least run), kit rule M1.b 0.180 um, non-default rule 0.360 um
    clock_net_spacing: PASS, 295 markers measured, none below the kit's rule

A clock net here is any net that the database marks as a clock, with or
without the rule. In each of the 43 markers between two clock nets only one
net carries the rule, and the other is a leaf, balance or rebalance net of
the tree. No pair has a parallel run above 1 um (at most 0.94 um on Metal1
and 0.795 um on Metal2), so no wide-metal rule applies, and the kit's
minimum is M1.b or M2.b for every marker.

====== ===================================== ======= ============== ================ =========
layer  between                               markers distance (um)  kit minimum (um) rule (um)
====== ===================================== ======= ============== ================ =========
Metal1 a clock net and VDD or VSS            134     0.180 to 0.300 0.18 (M1.b)      0.36
Metal1 a clock net and a cell (inst:)        29      0.225 to 0.290 0.18 (M1.b)      0.36
Metal1 VDD or VSS and a net without the rule 0       none           0.18 (M1.b)      none
Metal2 a clock net and itself                52      0.220 to 0.330 0.21 (M2.b)      0.42
Metal2 two clock nets                        43      0.230 to 0.356 0.21 (M2.b)      0.42
Metal2 a clock net and a signal net          37      0.220 to 0.416 0.21 (M2.b)      0.42
====== ===================================== ======= ============== ================ =========

The 134 readings between a clock net and a supply are the same, marker by
marker, as those of ``clock_rail_spacing.py`` on the same report. The whole
table is ``build/clock-spacing-m2/final_markers.tsv``.

The 29 cell markers lie inside eight clock buffers (``sg13g2_buf_8``). In 28
of them the marked net drives the buffer's input, and the clock shape is the
input pin A (14 markers, 0.260 or 0.290 um) or the tapered Via1 pad on it
(14 markers, 0.225 um). In the last one the net is the buffer's own output,
and the tapered Via1 pad on pin X is 0.244 um from the corner of the
internal Metal1. The other shape is always the buffer's internal Metal1,
which the library's abstract gives as an obstruction, so the router names
the cell and no net. That obstruction is the cell's layout: a scratch
KLayout comparison of ``sg13g2_buf_8``'s Metal1 in the kit's LEF (pins and
obstructions) and GDS gives an empty XOR.

Every one of the 132 Metal2 markers has, at one of its edges, a shape of a
ruled net's path that the router wrote as ``TAPER``: a wire, a Via1 or Via2
pad, or a patch. That is the reading described under *Cause*, now on
Metal2. The 52 markers of a net against itself are notches of one polygon,
mostly between a via pad and the wire beside it (33 markers at 0.275 or
0.280 um). The least is 0.220 um (8 notches, 6 of them between two wires of
the net). Between two nets the other shape is a wire or via pad of the other
net, 0.220 um away at the least (two runs beside the tie net ``net3248``).

To see the script fail, it was run on a test database built for it
(``tests/spacing``, run by ``make spacing-test``). ``cases.def`` holds six
pairs at known spacing, and ``build.tcl`` reads it with the kit's LEF into
``cases.odb``.
The report ``cases_bad.rpt`` has one marker at each pair, a copy of the
first marker moved to an empty area, and a marker that names a net
(``clk_zz``) not in the database. ``expect.py`` compares the table with the
values built in:

============ ====== ================================================= ===============================
sources      layer  built                                             reading
============ ====== ================================================= ===============================
clk_a, sig_b Metal2 0.2 um wires 0.200 um apart over 10.2 um          0.200 um run, fails M2.b
clk_c, sig_d Metal2 wire 0.220 um from a 0.5 um wide patch over 10 um 0.220 um run, fails M2.e
clk_e        Metal2 U-shaped wire, legs 0.300 um apart                0.300 um notch, 4.0 um run
clk_f, sig_g Metal2 wire ends 0.15 um and 0.20 um apart               0.250 um corner
clk_h, buf1  Metal1 patch on pin A of a flipped (FS) buffer           0.225 um run to its obstruction
clk_j, VDD   Metal1 patch 0.170 um from a 0.44 um rail over 0.8 um    0.170 um run, fails M1.b
============ ====== ================================================= ===============================

At 20:20:27 UTC it failed, and every reading was as built::

    clock_net_spacing: FAIL, 2 markers not measured, such as net:clk_zz net:sig_b on Metal2 at (5.100 1.900 5.300 12.100): no net clk_zz in the database; 3 markers below the kit's rule, such as net:clk_a net:sig_b at (5.100 1.900 5.300 12.100): 0.200 um against M2.b 0.210 um, flagged by M2.b
    expect: PASS, 6 of 6 readings as built

On the three passing pairs alone (``cases_good.rpt``, 20:20:26 UTC) it
passed with ``PASS, 3 markers measured``. On copies of t8's report it failed
on the first Metal2 marker moved 5 um east (20:20:07 UTC), on the same
marker with its clock net renamed (20:20:12 UTC), and on that marker's box
line without its layer (20:20:18 UTC)::

    clock_net_spacing: FAIL, 1 markers not measured, such as net:clknet_0_g_bank\[10\].u_bank.address_clock net:g_bank\[10\].u_bank.macro_addr\[0\] on Metal2 at (213.420 406.025 213.700 407.080): no pair of shapes closer than 0.420 um at its box
    clock_net_spacing: FAIL, 1 markers not measured, such as net:clknet_0_g_bank\[10\].u_bank.address_clock_renamed net:g_bank\[10\].u_bank.macro_addr\[0\] on Metal2 at (208.420 406.025 208.700 407.080): no net clknet_0_g_bank\[10\].u_bank.address_clock_renamed in the database
    clock_net_spacing: FAIL, 2 unparsed report lines, such as line 21: bbox = (208.4200, 406.0250) - (208.7000, 407.0800)

At 20:20:25 and 20:20:26 UTC it also failed on a missing database (``no
database``), a missing report (``cannot read``) and an empty report (``no
marker``).

None of t8's 295 markers is below the kit's minimum. The least distances
are 0.180 um on Metal1, exactly M1.b, between a clock cell's own pin and
its supply finger (40 markers), and 0.220 um on Metal2, 10 nm over M2.b.

The following were not checked for t8:

- The script judges the two sources that a marker names. A third net's
  shape near the marker is left to the sign-off DRC of release 1.5 (run
  record *Release 1.5*).
- The kit's rules are applied as KLayout region checks written after the
  kit's deck, on the shapes near each marker, and the deck itself was not
  run. The 45-degree rules (M1.i, M2.i) do not apply, since every shape is
  orthogonal.
- The abstract was compared with the layout for ``sg13g2_buf_8`` only, the
  one master that the cell markers name.
- ``clock_rail_spacing.py`` reads a patch of a ruled net with
  ``dbWireDecoder.getRect()``, which this OpenROAD build's Python interface
  does not serve (it asks for output arguments), so the script would stop on
  such a patch. It stops with an error, not a pass, and t8 has no such
  patch. ``clock_net_spacing.py`` reads a patch's offsets from the wire's
  own data.
- The sign-off DRC was not run again for this record.

Release 1.6
~~~~~~~~~~~

The same reading ran on release 1.6's final database, ``6_final.odb`` of the
release clone of commit 9972ba7 (run record *Release 1.6*), in a scratch
folder with 4 threads, from 14:45:17 to 14:51:40 UTC on 2026-12-26::

    read_db <release 1.6 build>/flow/results/ihp-sg13g2/moco/base/6_final.odb
    set_thread_count 4
    detailed_route -output_drc final_dr0.rpt -droute_end_iter 1 -verbose 1

    [INFO DRT-0199]   Number of violations = 244.
    Viol/Layer      Metal1 Metal2
    Metal Spacing      129    115

Both iterations found the same 244 markers. ``clock_net_spacing.py``
measured every one of them, from 14:56:21 to 14:56:30 UTC::

    openroad -python -threads 4 flow/diagnose/clock_net_spacing.py \
        <release 1.6 build>/flow/results/ihp-sg13g2/moco/base/6_final.odb \
        final_dr0.rpt final_markers.tsv

    clock_net_spacing: 244 markers in .../clock-spacing-16/final_dr0.rpt, 0 unparsed lines
    clock_net_spacing: clock-cell: 15 markers on Metal1, 15 measured, 0.200 to 0.290 um (least run), kit rule M1.b 0.180 um, non-default rule 0.360 um
    clock_net_spacing: clock-clock: 47 markers on Metal2, 47 measured, 0.275 to 0.362 um (least run), kit rule M2.b 0.210 um, non-default rule 0.420 um
    clock_net_spacing: clock-itself: 40 markers on Metal2, 40 measured, 0.220 to 0.305 um (least notch), kit rule M2.b 0.210 um, non-default rule 0.420 um
    clock_net_spacing: clock-signal: 28 markers on Metal2, 28 measured, 0.260 to 0.340 um (least run), kit rule M2.b 0.210 um, non-default rule 0.420 um
    clock_net_spacing: clock-supply: 114 markers on Metal1, 114 measured, 0.180 to 0.300 um (least run), kit rule M1.b 0.180 um, non-default rule 0.360 um
    clock_net_spacing: PASS, 244 markers measured, none below the kit's rule

====== ===================================== ======= ============== ================ =========
layer  between                               markers distance (um)  kit minimum (um) rule (um)
====== ===================================== ======= ============== ================ =========
Metal1 a clock net and VDD or VSS            114     0.180 to 0.300 0.18 (M1.b)      0.36
Metal1 a clock net and a cell (inst:)        15      0.200 to 0.290 0.18 (M1.b)      0.36
Metal2 a clock net and itself                40      0.220 to 0.305 0.21 (M2.b)      0.42
Metal2 two clock nets                        47      0.275 to 0.362 0.21 (M2.b)      0.42
Metal2 a clock net and a signal net          28      0.260 to 0.340 0.21 (M2.b)      0.42
====== ===================================== ======= ============== ================ =========

The longest parallel run of any marker is 0.94 um on Metal1 and 0.795 um on
Metal2, so no wide-metal rule applies and the kit's minimum is M1.b or M2.b
throughout. The 0.180 um readings (43 markers) are a clock cell's own pin
against its supply finger, as on t8. The 15 cell markers name 13 times a
``sg13g2_buf_8`` and twice a ``sg13g2_dlygate4sd1_1``, whose internal
Metal1 the library's abstract gives as an obstruction. A scratch KLayout
comparison of the Metal1 of each of the two masters in the platform's LEF
(pins and obstructions) with the kit's GDS gave an empty XOR; the same
comparison of ``sg13g2_dlygate4sd1_1``'s LEF with ``sg13g2_buf_8``'s GDS gave
9 polygons, so it does see a difference.

None of release 1.6's 244 markers is below the kit's minimum. The limits
listed for t8 above hold here as well: only the two named sources are
judged, the kit's deck itself was not run on the markers, and the sign-off
DRC of release 1.6 (which passed, run record *Release 1.6*) stands for
every other shape.
