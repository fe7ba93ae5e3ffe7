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

The Metal2 markers were classified only. Their boxes are 0.05 to 0.29 um
across, which is not the distance between the two shapes, and no script of
the project measures Metal2 edge to edge. The kit's deck is the judge of
those shapes: see the sign-off DRC of release 1.5 (run record *Release
1.5*).
