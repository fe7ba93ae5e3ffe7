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

The global route now predicts the sign-off worst slack within 30 ps at both
corners, which the repair needs. It does not predict single endpoints within
0.1 ns: of the worst 20 at global route, 13 setup and 12 hold endpoints
differ by more, and in every such case the global route is the pessimistic
side (up to 0.9 ns on the correlator's product adders, whose fanout trees
the detailed router made shorter than the guides). The check therefore
still fails on its endpoint part, and that miss is listed in the README.
The worst slack after detailed routing (+0.474 ns, before the ECO) lies
0.36 ns above the global route's, so the margin of 0.1 ns is spent only
where the two agree.
