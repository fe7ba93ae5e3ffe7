Release 1.1
===========

Release 1.1 is commit ae7a360. It was built from a clean clone of that
commit, with an empty build folder, in one command at 8 threads::

    git clone <repository> src && cd src && ln -s <empty folder> build
    make release JOBS=8

It ran from 10:38 to 12:13 (UTC): the flow to GDS, ``signoff run
signoff/moco.toml --release``, ``make checks`` and ``make handoff``. The
command's exit status was 2, from the one failing own check.

Sign-off
--------

::

    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=7.1612e+05 wire_length_um=2.8775e+06 power_mw=43.762 period_ns=8.333 setup_slack_ns=0.382 hold_slack_ns=0.009737 ...
    SIGNOFF PASS moco: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed, the record check included: the run's figures equal
closing run 3's (runs/close-2.rst), which runs/signoff.csv records. The
lock check was not applicable in the clone's folder, which has no locked
limits beside it. The kit's extra rules and density were left out, as the
configuration says (runs/extra-rules.rst).

Own checks
----------

::

    skew: core_clk at 4224 register clock pins            0.603 ns, limit 0.600 ns  FAIL
    checks: FAIL in flow/checks/skew.tcl

All other own checks passed, with closing run 3's figures: utilization,
hold buffers, write bus, scan, memory test and both drop checks.

Hand-off
--------

::

    compare_arcs: 64 arcs, the model within 10 ps of the flat block
    handoff-test: PASS, every view of build/handoff/base read back (87 s)

Each timing model is written in a session with its one corner loaded
(flow/handoff/model.tcl): out_valid's clock to output reads 4.72, 3.00 and
2.05 ns at the slow, typical and fast corners in release 1.0's views.

Not run
-------

- The kit's extra DRC rules and density on this GDS.
- LVS of the hand-off GDS against ``moco_supply.v``.
- doc/integration.rst still gives closing run 1's figures; the clock and
  port tables of release 1.1 are in ``build/handoff/VARIANT/tables.txt``
  (``make handoff-tables``), not yet copied into the notes.
- The layout picture and drop maps in doc/ are release 1.0's.
