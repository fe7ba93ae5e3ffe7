Release 1.3
===========

Release 1.3 is commit 1b48480. It was built from a clean clone of that
commit, with an empty build folder, in one command at 8 threads::

    git clone <repository> src && cd src && ln -s <empty folder> build
    make release JOBS=8

It ran from 00:45 to 02:28 (UTC): the flow to GDS (to 01:52),
``signoff run signoff/moco.toml --release`` (to 02:05), ``make checks`` (to
02:23) and ``make handoff``. The command's exit status was 0: every step
passed.

The flow repeated closing run 7 (variant c7, run record *Spare cells and
closing run 6*) stage by stage. The databases' checksums in the flow log
equal closing run 7's (2_4_floorplan_pdn 0932f48a, 3_3_place_gp aa58fd97,
3_5_place_dp 77a53bc9, 4_1_cts ca1270cb, 5_1_grt 6e068678, 6_1_fill
621b709b).

Sign-off
--------

::

    PASS  lvs          10 of 10 items passed, 730 s
    PASS  drc          3 of 3 items passed, 781 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=7.1988e+05 wire_length_um=2.8351e+06 power_mw=43.88 period_ns=8.333 setup_slack_ns=0.25695 hold_slack_ns=0.059172 ...
    SIGNOFF PASS moco: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed, the record check included: the run's figures equal
closing run 7's, which runs/signoff.csv records. The lock check was not
applicable in the clone's folder, which has no locked limits beside it. The
kit's extra DRC rules and density were left out, as the configuration says
(runs/extra-rules.rst).

Figures: setup +0.257 ns at the slow corner (typical +1.825, fast +2.728,
shift +1.923), hold at the fast corner +0.060 ns in func and bist, +0.059 ns
in capture and +0.065 ns in shift, the last at a register
(``u_readout.g_entry[1].entry_data[75]$_DFF_P_/SCD``), worst capacitance
257 fF of 300, worst slew 0.517 of 0.595 ns (an A_BIST_DIN pin), port skew
0.135 ns (core_clk in func, 0.226 ns in capture) and 0.023 ns (apb_clk),
44,950 cells placed with the 612 spares, 719,878 um2 of cells, wire
2,835,140 um, power 43.88 mW, IR drop 0.35% (VDD) and 0.37% (VSS).

Own checks
----------

::

    utilization: PASS, 52.156% of the core, limit 53.0%
    hold_buffers: PASS, 16669 um2 is 2.32% of the standard-cell area, limit 8.0%
    skew: core_clk at 4224 register clock pins            0.415 ns, limit 0.600 ns  pass
    skew: core_clk at 24 macro clock pins                 0.282 ns, limit 0.600 ns  pass
    skew: PASS, every clock within 0.6 ns (59 s)
    write_bus: PASS
    checks: PASS, every own check

The shift groups' skew was 0.179, 0.253, 0.221 and 0.249 ns. The scan test
passed (8 chains of 538 to 540, 4,313 registers, 88 of 88 clock gates
opened, the spare registers on no chain), and so did the memory test and
the drop at 1.25 times the shift and functional workloads' power.

Hand-off
--------

::

    spare_cells: PASS reach        farthest of 44247 cells 180.9 um from a cluster centre (_58258_, nearest c11), limit 200 um
    spare_cells: wrote build/handoff/base/moco_spare_cells.txt, 36 clusters, 612 cells
    compare_arcs: 396 arcs in 12 modes and corners, the models within 10 ps of the flat block, the late and early models with the derates on
    handoff-test: PASS, every view of build/handoff/base read back (100 s)

The late and early models are within 2.2 ps of the flat block with the
sign-off's 5% derates on every compared arc, in every mode and corner, and
the models without variation within 2.0 ps of it without them. The views
equal closing run 7's (``make handoff VARIANT=c7``) file for file: the timing
models, abstract, netlists, constraints, scan description and drop maps byte
for byte, the three SPEF files apart from their date line, the spare list
apart from the database paths in its header, and the GDS in every cell and
shape (KLayout's LayoutDiff on both files). The two GDS files differ in
1,368 bytes from byte 18 on, as in release 1.2, which were not examined
further.

Not run in the release
----------------------

- The kit's extra DRC rules, the latch-up rules LU.c and LU.c1 among them,
  and its density rules. The extra rules were run apart afterwards with the
  sign-off command on this release's GDS and found nothing (runs/extra-rules.rst).
- LVS of ``moco.gds`` against ``moco_supply.v``; ``moco.gds`` is a byte copy
  of the final GDS that sign-off's LVS passed.
- The metal-only trial and its frozen check ran on closing run 7's database
  (runs/spare-cells.rst), whose layout the release repeated, not on the
  release's own.
