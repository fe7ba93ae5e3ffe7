Corner parasitics in the flow
=============================

Full pass 3 repaired on the platform's nominal layer RC and closed at
-0.02 ns at global route, while sign-off, which extracts the routes with the
kit's rules and scales their capacitance by 1.12 at the slow corner and 0.88
at the fast corner, gave -0.438 ns. The hold, slew and capacitance misses of
that pass come from the same gap.

Fix
---

``flow/scripts/corner_rc.tcl`` is the flow's ``LAYER_PARASITICS_FILE``. It
reads the platform's ``set_layer_rc`` and ``set_wire_rc`` lines and gives
them to each corner with the capacitance scaled by ``RC_CAP_FACTOR_SLOW``
(1.12) or ``RC_CAP_FACTOR_FAST`` (0.88), resistance unchanged. Every stage
that loads the design (timing-driven global placement, the repairs after
placement, after the tree and after global route) then times setup at the
slow corner with maximum RC and hold at the fast corner with minimum RC.

Placement is now timing driven (``GPL_TIMING_DRIVEN = 1``). The setting was
off because the first placements missed by 4 ns and the placer's resizing
then had little to go on. Setup is repaired to a margin of 0.1 ns
(``SETUP_SLACK_MARGIN``), about the spread between the global route's
estimate and the extracted routes at the worst endpoints (below).

Check of the estimate
---------------------

``flow/scripts/report_endpoints.tcl`` writes the worst 20 setup endpoints of
the slow corner and the worst 20 hold endpoints of the fast corner, and
``flow/checks/correlate.py`` compares them with a sign-off run's slack at the
same pins. It fails when the worst slacks or any endpoint differ by more than
0.1 ns.

On full pass 3, the global-routed database estimated with the corner RC
against that pass's sign-off run (build/signoff/final)::

    correlate: worst slack, flow -0.446 ns, sign-off -0.438 ns, difference -0.007 ns
    correlate: slow corner, 13 of 20 endpoints beyond 0.1 ns
    correlate: worst slack, flow -0.005 ns, sign-off -0.033 ns, difference +0.028 ns
    correlate: fast corner, 5 of 20 endpoints beyond 0.1 ns

The worst slack agrees within 7 ps at the slow corner and 28 ps at the fast
one. Single endpoints do not: lane 0's row adders read up to 0.58 ns worse
at global route than extracted. Their paths run through buf_1 fanout
buffers and an xor2_1 loaded with 91 fF at slews of 0.5 to 1.2 ns, where a
small change of wire length moves the delay most.

Closing run 1 (variant c1) repaired at the corner RC. Its global-routed
database against its own sign-off run (build/signoff/c1), which times the
database after two ECO rounds::

    correlate: worst slack, flow 0.109 ns, sign-off 0.139 ns, difference -0.030 ns
    correlate: slow corner, 13 of 20 endpoints beyond 0.1 ns
    correlate: worst slack, flow 0.045 ns, sign-off 0.046 ns, difference -0.001 ns
    correlate: fast corner, 12 of 20 endpoints beyond 0.1 ns

============================== ============ ============
figure                         full pass 3  closing run 1
============================== ============ ============
setup at global route, nominal -0.02        not run
setup at global route, corner  -0.446       +0.109
setup after detailed route     not run      +0.474
setup at sign-off              -0.438       +0.139
hold at global route, corner   -0.005       +0.045
hold at sign-off, func         -0.033       +0.046
============================== ============ ============

In closing run 1 the global route's worst slack came within 30 ps of
sign-off's, but single endpoints did not: of the worst 20 at global route,
13 setup and 12 hold endpoints differed by more than 0.1 ns, and in every
such case the global route was the pessimistic side (up to 0.9 ns on the
correlator's product adders). The worst slack after detailed routing
(+0.474 ns, before the ECO) lay 0.36 ns above the global route's, so the
agreement of the worst slacks at sign-off was the ECO's hold repair
spending setup slack, not a prediction. The next section finds the cause.

Layer RC fitted to the kit's extraction
---------------------------------------

A sign-off run times the database after the ECO, whose repairs change the
very endpoints that are compared. The estimate itself is therefore judged
on one netlist: closing run 1's global-routed database (5_1_grt) with the
flow's estimate against the detailed routes of the same netlist (5_2_drt),
extracted by the ECO stage with the kit's rules as sign-off does and scaled
to the corners. ``flow/checks/route_endpoints.tcl`` writes the worst 300
endpoints of each, and ``flow/checks/compare_endpoints.py`` compares them.

Cause. The platform's ``setRC.tcl``, whose header calls it a correlation
result on five small designs, gives per micron:

========= ================== ================== =====================
layer     platform R, C      kit extraction, R  kit extraction, C
          (ohm, fF)          (ohm, fitted)      (fF, fitted)
========= ================== ================== =====================
Metal2    2.54, 0.169        0.44               0.136
Metal3    1.54, 0.183        0.44               0.158
Metal4    0.63, 0.166        0.44               0.135
Metal5    0.68, 0.086        0.44               0.167
via       2 ohm              20 ohm             in the layers
========= ================== ================== =====================

(least squares of each net's extracted capacitance and summed resistance
over its drawn length by layer, 44,519 nets of 5_2_route in closing run 1).
Metal5 carries the block's long buses and has twice the capacitance that
the platform gives it: a 1,508 um buffered net read 145 fF at global route
and 443 fF extracted. Metal2 and Metal3 read too much. Against the
extraction, by the net's extracted capacitance, the estimate gave 1.37
times the capacitance on nets of 5 to 20 fF and 0.48 times on nets over
300 fF.

The second cause is the global route itself. It counts each net in 7.2 um
cells: a two-pin net drawn 53 um on Metal3 reads 64.8 um, one of 42 um
reads 57.6 um, and the whole block 3,484,490 um against 2,780,588 um drawn.
On nets under 10 fF, 78% of all nets, the estimate gave 1.52 times the
extracted capacitance and 1.41 times the resistance. Along lane 1's
row_sum[0][41] path, the same 22 cells read 7.041 ns at global route and
6.720 ns extracted, 15 ps a stage more, while the clock arrivals differed
by 0.129 and 0.191 ns at launch and capture.

Four attempts, each estimate against the extraction of the same netlist
(closing run 1, worst 20 endpoints of the estimate)::

    fit                              slow worst (est./extr.)  beyond 0.1 ns  mean    largest   fast worst        beyond  largest
    platform RC x 1.12 / 0.88        +0.109 / +0.474          18 of 20       -0.438  0.872     +0.045 / -0.027   0       0.078
    layers fitted to drawn lengths   +0.105 / +0.474          20 of 20       -0.379  0.502     -0.015 / -0.027   0       0.028
    global-route lengths, 1/C weight +0.567 / +0.474          17 of 20       +0.300  0.453     -0.045 / -0.027   0       0.043
    global-route lengths, unweighted +0.420 / +0.474           3 of 20       +0.029  0.154     -0.022 / -0.027   0       0.024

The fit to drawn lengths is right for the wires but leaves the global
route's longer counts in; weighting every net alike then tunes Metal2 to
the short nets and reads the 40 to 60 fF fanout nets 30% low. The
unweighted fit on the global route's own lengths, in which the nets that
carry the most capacitance count most, meets the extraction at the
endpoints. The flow now takes it: ``flow/scripts/layer_rc.tcl``, generated
by ``make layer-rc`` (``global_lengths.tcl``, ``wire_lengths.py`` and
``fit_layer_rc.py``) from closing run 1's 5_1_grt, 5_2_drt and its
slow-corner extraction, which ``corner_rc.tcl`` lays over the platform's
values and scales to each corner. Its layer values (Metal2 0.072, Metal3
0.142, Metal4 0.116, Metal5 0.174 fF/um; 0.44 to 0.68 ohm/um; 26 ohm a via)
hold for the global route's counts, not for drawn wire: on nets over 5 fF
the estimate now reads 0.84 to 0.94 times the extracted capacitance, inside
the repair's 15% capacitance margin, and the ECO repairs the design rules
again on the extraction. The wire RC of the placement stages (2.53 ohm and
0.160 fF per um for signals, vias included) is the extraction's total over
the drawn length.

These four figures were measured on the run that the fit was made from.

Closing run 2 (variant c2) is the first run with the fit, and the first
test of it on a netlist that it was not made from. There the estimate
missed::

    slow: worst slack 0.330 against -0.458 ns (+0.788)
      worst 20 of the first: 18 beyond 0.1 ns, 0 not in the other list, mean difference +0.694, largest 0.971 ns
      worst 20 of the second: 20 beyond 0.1 ns, 0 not in the other list, mean difference +0.888, largest 0.984 ns
    fast: worst slack 0.043 against -0.002 ns (+0.045)
      worst 20 of the first: 0 beyond 0.1 ns, 4 not in the other list, mean difference +0.040, largest 0.053 ns
      worst 20 of the second: 0 beyond 0.1 ns, 0 not in the other list, mean difference +0.051, largest 0.065 ns

Every one of the worst setup endpoints lies in lane 0's row adders, behind
``u_readout.g_lane[0].sample[24]``: an ``sg13g2_sdfrbpq_1`` driving a net
of 1,252 um at global route and 1,231 um drawn, 1,196 um of it on Metal5,
among the lane's sample bus. It read 250 fF at global route and 332 fF
extracted, 0.24 fF/um of Metal5 where the fit's mean is 0.174: beside its
neighbours over a millimetre, coupling sets the capacitance, and no value
per layer knows the neighbours. The register's output slew went from 1.57
to 2.08 ns and the path lost 0.88 ns. The fit to drawn lengths, timed on
the same global-routed database, missed it too (-0.058 against -0.458 ns,
20 of 20 beyond). The ECO stage, which times the extraction, fixed it
with one resize (-0.439 to +0.224 ns in its first setup iteration).

Closing run 3 (variant c3, the flow of the release) showed the same::

    slow: worst slack 0.316 against -0.366 ns (+0.682)
      worst 20 of the first: 18 beyond 0.1 ns, 0 not in the other list, mean difference +0.583, largest 0.841 ns
      worst 20 of the second: 20 beyond 0.1 ns, 0 not in the other list, mean difference +0.790, largest 0.874 ns
    fast: worst slack 0.031 against -0.011 ns (+0.042)
      worst 20 of the first: 0 beyond 0.1 ns, 1 not in the other list, mean difference +0.017, largest 0.062 ns
      worst 20 of the second: 0 beyond 0.1 ns, 2 not in the other list, mean difference +0.063, largest 0.077 ns

again behind ``u_readout.g_lane[0].sample[24]``, whose output drove 317 fF
at a slew of 1.99 ns after detailed routing.

Hold, timed at the fast corner, came within 0.1 ns at every compared
endpoint with the fitted RC, in closing runs 1, 2 and 3; with the
platform's RC the largest difference was 0.101 ns.

Against sign-off
----------------

``make correlate`` compares the global route's endpoints with the sign-off
run, which times the database after the ECO. The ECO changes exactly the
endpoints that are compared: in closing run 2 it upsized lane 0's sample
path (row_sum[0][53]: +0.424 ns at global route, +1.356 ns at sign-off) and
put hold buffers before the worst hold endpoints (entry_data[94]: +0.043 to
+0.306 ns), so every one of the 40 endpoints differs by more than 0.1 ns::

    correlate: worst slack, flow 0.330 ns, sign-off 0.219 ns, difference +0.111 ns
    correlate: slow corner, 20 of 20 endpoints beyond 0.1 ns
    correlate: worst slack, flow 0.043 ns, sign-off 0.029 ns, difference +0.014 ns
    correlate: fast corner, 20 of 20 endpoints beyond 0.1 ns
    correlate: FAIL

Outcome
-------

The aim of predicting sign-off's worst setup slack and worst 20 setup
endpoints within about 0.1 ns at global route is missed. Three different
fits of the estimate were tried against the extraction of the same netlist
(above): the platform's RC at the corners' capacitance, layer values fitted
to drawn lengths, and layer values fitted to the global route's lengths.
The best, the last, met it on the run it was fitted to (3 of 20 endpoints
beyond 0.1 ns, the worst slack within 0.054 ns) and missed it on the two
runs after (worst slack 0.79 and 0.68 ns optimistic). The cause is known
for those runs: one weak register driving 1.2 mm of Metal5 beside the lane's
sample bus, whose coupling no per-layer value carries, and before that the
global route's 7.2 um counting of short nets. Hold is predicted within
0.1 ns. ``make correlate`` fails, and the miss is listed in the README. The
flow does not depend on the prediction for closure: the ECO stage repairs
on the extraction, and in closing runs 2 and 3 it recovered lane 0 with a
resize. Buffering such nets at global route by a maximum wire length
(repair_design -max_wire_length) was not tried.

Closing run 5 (variant c5, the clock wire resistance of runs/clock-skew.rst,
the layer RC unchanged) measured again, with ``route_endpoints.tcl`` on its
5_1_grt and on its 5_2_drt with the ECO stage's extraction, 300 endpoints
each, and ``compare_endpoints.py``::

    slow: worst slack 0.131 against -0.127 ns (+0.258)
      worst 20 of the first: 19 beyond 0.1 ns, 0 not in the other list, mean difference +0.441, largest 0.728 ns
    fast: worst slack 0.050 against 0.022 ns (+0.028)
      worst 20 of the first: 0 beyond 0.1 ns, 0 not in the other list, mean difference -0.009, largest 0.035 ns

Setup at global route stays optimistic (0.26 ns at the worst endpoint) on
the same netlist, and hold within 0.035 ns; the miss stands as listed.
Against sign-off after the ECO (``correlate.py`` on build/signoff/c5), the
worst setup slack was within 0.071 ns (flow +0.131, sign-off +0.203 ns),
with 18 of 20 endpoints beyond 0.1 ns, lane 0's row adders again among them.

The worst endpoint on the same netlist, ``row_sum[0][13]`` of lane 0
(report_checks on both databases), starts at ``u_readout.g_lane[0].sample[0]``,
a ``sg13g2_sdfrbpq_1`` whose output net the extraction gives 255 fF and the
global route's estimate 194 fF: the register's output slew reads 1.61
against 1.22 ns and its delay 1.45 against 1.21 ns, and the slower slew
carries through the 20 gates of the row adder, so the data path reads
7.75 ns against 7.04 ns. It is the same kind of net as before, a weak
register driving a long wire of the sample bus whose coupling no per-layer
value carries; the ECO upsized the path (setup +0.201 ns at sign-off).

Closing run 6 (variant c6, runs/spare-cells.rst) tried the first of the two
fixes that the record left untried. Its global-route stage repairs to a
capacitance margin of 40% in place of 15% (``GRT_CAP_MARGIN``, set in
``flow/scripts/global_route_start.tcl``), so that every net whose estimated
load is above 60% of its limit is buffered or its driver upsized. The repair
took 70 capacitance violations and inserted 76 buffers and resized 5 cells::

    repair_design -verbose -cap_margin 40 -slew_margin 15
    [INFO RSZ-0036] Found 70 capacitance violations.
    [INFO RSZ-0039] Resized 5 instances.
    [INFO RSZ-0038] Inserted 76 buffers in 78 nets.

The same comparison on its own netlist (5_1_grt against 5_2_drt with the
ECO stage's extraction, 300 endpoints each)::

    slow: worst slack 0.205 against -0.140 ns (+0.345)
      worst 20 of the first: 18 beyond 0.1 ns, 0 not in the other list, mean difference +0.283, largest 0.539 ns
    fast: worst slack 0.047 against 0.011 ns (+0.036)
      worst 20 of the first: 0 beyond 0.1 ns, 2 not in the other list, mean difference +0.002, largest 0.014 ns

The trial missed. The worst endpoint, ``row_sum[0][10]`` of lane 1, starts
at ``u_readout.lane_cos[4]``, whose fanout buffer (a ``sg13g2_buf_1`` with
eight loads) drives 196 fF extracted against 145 fF estimated, and the
inverter after it 135 against 117 fF. Both loads are below 60% of the
limit, so the wider margin did not reach them, and the extraction is again
about a third above the estimate on long nets of the lane's buses. A
coupling term in the fitted layer capacitance, the second fix, was not
tried. The miss stays listed.
