Release 1.0
===========

Release 1.0 is commit c63aee5. It was built from a clean clone of that
commit, with an empty build folder, in one command at 8 threads::

    git clone <repository> src && cd src && ln -s <empty folder> build
    make release JOBS=8

``make release`` ran ``make signoff RELEASE=1`` (the flow from synthesis to
GDS, ``signoff run signoff/moco.toml --release`` and ``make checks``) and then
``make handoff``. It started at 05:18 and ended at 06:58 (UTC): the flow took
64 minutes to GDS, sign-off 14, the own checks 20 and the hand-off views 2.

Sign-off
--------

::

    PASS  electrical   37 of 37 items passed, 232 s
    PASS  slack        75 of 75 items passed, 234 s
    PASS  drc          3 of 3 items passed, 820 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_cycles_per_beat=2 bench_lanes=2 bench_latency_cycles=61 synth_cells=41671
      die_area_um2=3.2497e+06 core_area_um2=3.2144e+06 cell_area_um2=7.1563e+05 wire_length_um=2.7806e+06
      power_mw=43.869 period_ns=8.333 setup_slack_ns=0.14045 hold_slack_ns=0.006532 ...
    SIGNOFF PASS moco: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed: design, size, structure, equiv, bench, crossings,
antenna, coverage, placement, grid, parasitics, electrical, slack, corners,
macros, power, routing, clocks, constrained, exceptions, sdc, gatesim, lvs,
mutants, rtl, ir, drc, goals and record. The lock check was not applicable
in the clone's folder, which has no locked limits beside it. The project's
own copy of the limits equals them, and ``signoff run`` in the project's
folder passes that check. The kit's extra rules and the density rules were
left out, as the configuration says (runs/extra-rules.rst).

Own checks
----------

::

    utilization: PASS, 52.024% of the core, limit 53.0%
    hold_buffers: PASS, 21956 um2 is 3.07% of the standard-cell area, limit 8.0%
    skew: core_clk at 4224 register clock pins            0.419 ns, limit 0.600 ns  pass
    skew: shift_clk0 to shift_clk3                        0.184 to 0.271 ns
    skew: PASS, every clock within 0.6 ns (63 s)
    scan: 280807 scan_out bits compared, 0 errors
    SCAN PASS
    MBIST PASS
    shift_ir: VDD drop at 1.25 x power                     0.267 %, limit 2.000 %  pass
    shift_ir: VSS drop at 1.25 x power                     0.275 %, limit 2.000 %  pass
    shift_ir: VDD drop at 1.25 x power                     0.446 %, limit 2.000 %  pass   (func)
    shift_ir: VSS drop at 1.25 x power                     0.466 %, limit 2.000 %  pass   (func)

Hand-off
--------

::

    compare_arcs: 64 arcs, the model within 10 ps of the flat block
    handoff-test: PASS, every view of build/handoff/base read back (68 s)

Repeatability
-------------

The release run repeated closing run 1 (runs/close-1.rst) exactly. Its
sign-off figures equal the ones recorded from closing run 1 in
runs/signoff.csv, the global route wrote the same guide file (13,395,340
bytes), and the hand-off views ``moco.lef``, ``moco.v``, the func and shift
models, the SDC, the scan chain description and the three SPEF files (apart
from their date lines) are the same files. The two hand-off GDS files differ
in 1,368 bytes within their first 0.85 MB, which were not examined further. The
layout picture (doc/routed.png) and the drop maps (doc/ir) come from the
release database, drawn by ``flow/scripts/picture.py`` and the own checks.

Not run
-------

- The kit's extra DRC rules and density rules (runs/extra-rules.rst).
- LVS of the hand-off GDS against ``moco_supply.v``. Sign-off's lvs on the
  block passed.
- ``make lanes`` (one-lane latency 63 cycles) was not rerun, since the RTL is
  that of full pass 3.
