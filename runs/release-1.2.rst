Release 1.2
===========

Release 1.2 is commit ff877c9. It was built from a clean clone of that
commit, with an empty build folder, in one command at 8 threads::

    git clone <repository> src && cd src && ln -s <empty folder> build
    make release JOBS=8

It ran from 16:13 to 18:04 (UTC): the flow to GDS (to 17:21),
``signoff run signoff/moco.toml --release`` (to 17:36), ``make checks`` and
``make handoff``. The command's exit status was 0: every step passed.

The flow repeated closing run 5 (variant c5, run record *Clock skew within
core_clk*) stage by stage: the databases' checksums in the flow log equal
closing run 5's from the clock tree on (4_1_cts 0ed913c5, 5_1_grt
8dfbc86e, 5_2_route 2a2fc34f, 6_1_fill 98f20f29) and closing run 3's
placement (3_5_place_dp b29e7ceb), which closing run 5 had started from.
This confirms that the placement stages do not depend on the clock wire
resistance that closing run 5 changed.

Sign-off
--------

::

    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=7.1038e+05 wire_length_um=2.8541e+06 power_mw=43.255 period_ns=8.333 setup_slack_ns=0.20106 hold_slack_ns=0.006243 ...
    SIGNOFF PASS moco: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed, the record check included: the run's figures equal
closing run 5's, which runs/signoff.csv records. The lock check was not
applicable in the clone's folder, which has no locked limits beside it. The
kit's extra DRC rules and density were left out, as the configuration says
(runs/extra-rules.rst).

Figures: setup +0.201 ns at the slow corner (typical +1.784, fast +2.692,
shift +2.220), hold +0.055 ns at the fast corner in func, capture and bist,
and +0.006 ns in shift at antenna-diode pins under the held inputs' bound
(the worst register endpoint of the shift hold report +0.068 ns), worst
capacitance 267 fF of 300, worst slew 0.558 of 0.595 ns (an A_BIST_MEN
pin), port skew 0.091 ns (core_clk) and 0.010 ns (apb_clk), 44,157 cells
placed, 710,378 um2 of cells, wire 2,854,090 um, power 43.26 mW, IR drop
0.36% (VDD) and 0.37% (VSS).

Own checks
----------

::

    utilization: PASS, 51.861% of the core, limit 53.0%
    hold_buffers: PASS, 13906 um2 is 1.96% of the standard-cell area, limit 8.0%
    skew: core_clk at 4224 register clock pins            0.293 ns, limit 0.600 ns  pass
    skew: core_clk at 24 macro clock pins                 0.155 ns, limit 0.600 ns  pass
    skew: PASS, every clock within 0.6 ns (78 s)
    write_bus: 384 write-data registers, longest hop on the way 533 um (net wbus_net_0_28), limit 600.0 um
    enables: 87 of 87 gates opened by 6 loads, 3962 registers behind them, ...
    shift_ir: PASS, both rails within 2.0% at 1.25 times the shift workload's power, 188 s
    shift_ir: PASS, both rails within 2.0% at 1.25 times the func workload's power, 202 s
    checks: PASS, every own check

The shift groups' skew was 0.148, 0.205, 0.161 and 0.248 ns. Scan passed
(8 chains of 538 to 540, 4,313 registers), and so did the memory test. The
drop at 1.25 times the power was 0.264% (VDD) and 0.272% (VSS) in shift
(21.91 mW) and 0.447% and 0.454% in func (34.83 mW).

Hand-off
--------

::

    compare_arcs: 64 arcs, the model within 10 ps of the flat block
    handoff-test: PASS, every view of build/handoff/base read back (92 s)

The views equal closing run 5's (``make handoff VARIANT=c5``) file for
file: the timing models, abstract, netlists, constraints, scan description
and drop maps byte for byte, the three SPEF files apart from their date
line, and the GDS in every cell and shape (KLayout's LayoutDiff on both
files); the two GDS files differ in 1,368 bytes from byte 18 on, which were
not examined further. On the 64 arcs the model is within 8.4 ps of the flat
block; the flat block with 5% variation asks 0.05 to 0.26 ns more than the
model, and the model's earliest clock to output is up to 5 ps late.

The layout picture (doc/routed.png, ``make -f flow/Makefile
routed-picture`` on closing run 5's layout, the same as the release's) and
the drop maps in doc/ir (copied from the release's hand-off views) come
from this release.

Not run
-------

- The kit's extra DRC rules and density on this GDS.
- LVS of the hand-off GDS against ``moco_supply.v``. The hand-off GDS is a
  byte copy of the flow's final GDS, whose sign-off LVS passed.
