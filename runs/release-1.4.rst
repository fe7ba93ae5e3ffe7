Release 1.4
===========

Release 1.4 is commit 414d8e4. It was built from a clean clone of that
commit, with an empty build folder, in one command at 8 threads::

    git clone <repository> src && cd src && ln -s <empty folder> build
    make release JOBS=8

It ran on 2026-12-25 from 11:41 to 13:46 (UTC): release 1.3's layout
from ``flow/base/rtl`` as variant base13 (to 12:53), the changed RTL's
netlist, the patch and the final database and GDS of variant base (to
13:02), ``signoff run signoff/moco.toml --release`` (to 13:17), ``make
checks`` (to 13:39) and ``make handoff``. The command's exit status was
0: every step passed.

The base
--------

The base's database checksums in the flow log equal release 1.3's stage by
stage (2_4_floorplan_pdn 0932f48a, 3_3_place_gp aa58fd97, 3_5_place_dp
77a53bc9, 4_1_cts ca1270cb, 5_2_route 784e1287 and, after the ECO stage,
38af7300, 6_1_fill 621b709b), except the global route's, b0a8e11d against
6e068678, as in the build in the working checkout (run record *PENABLE in
metal alone*, section The base rebuilt, which gives what was compared).

The patch
---------

``derive_patch.py`` found the base equal to release 1.3's RTL at all 87
registers of the bridge, derived the patch again and found it equal to the
committed ``flow/eco/penable_patch.json`` ("eco: the derived patch equals
flow/eco/penable_patch.json"). The ECO stage joined the 25 spares, routed the
48 changed nets in one round with every other wire held, found no antenna
fault, and timed the result with the flow's constraints at setup +0.257 ns
and hold +0.065 ns. The scan list gained ``spare_c18_dff0`` after
``u_apb_bridge.prdata[3]`` in chain 0 (539 registers), and the GDS differs
from the base's on 9 of 35 layers, Metal1 to Metal5 and Via1 to Via4.

The final database, DEF and netlist are byte for byte those of run 6 of the
change on closing run 7's database (variant p1; MD5 6a3cbf3d, 1d209a0e,
f13ad52c), and the two GDS files are equal on all 35 layers
(``flow/eco/mask_diff.py``, "0 of 35 layers differ").

Sign-off
--------

::

    PASS  frozen       2 of 2 items passed, 233 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  rtl          6 of 6 items passed, 859 s
    PASS  slack        75 of 75 items passed, 396 s
    PASS  lvs          10 of 10 items passed, 745 s
    PASS  drc          3 of 3 items passed, 882 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=7.1988e+05 wire_length_um=2.8438e+06 power_mw=43.885 period_ns=8.333 setup_slack_ns=0.25695 hold_slack_ns=0.059155 ...
    SIGNOFF PASS moco: 30 passed; not applicable: lock, rebuilt, levels, faults

Every check passed with the release bars, the frozen check with the base
layers and the placement held to variant base13 included (cells added,
removed, resized and moved 0, nets rerouted 48), and the record check: the
figures equal run 6's, which runs/signoff.csv records. The lock check was not
applicable in the clone's folder, which has no locked limits beside it. The
kit's extra DRC rules were left out, as the configuration says
(runs/extra-rules.rst).

Figures: setup +0.257 ns at the slow corner, hold +0.060 ns in func and bist
and +0.059 ns in capture at the fast corner, shift hold +0.065 ns at a
register, power 43.88 mW, IR drop 0.37%, wire 2,843,768 um (release 1.3:
2,835,141 um), 44,950 cells placed with the 612 spares, 25 of them taken,
coverage 99.70% of lines and 99.14% of branches, and 29 of 30 and 19 of 20
drawn mutants caught.

Own checks
----------

::

    utilization: PASS, 52.156% of the core, limit 53.0%
    hold_buffers: PASS, 16669 um2 is 2.32% of the standard-cell area, limit 8.0%
    skew: core_clk at 4224 register clock pins            0.415 ns, limit 0.600 ns  pass
    skew: core_clk at 24 macro clock pins                 0.282 ns, limit 0.600 ns  pass
    skew: PASS, every clock within 0.6 ns (69 s)
    write_bus: PASS
    chains: spare register spare_c18_dff0 is taken by a metal change and joins the chains
    chains: lengths 539 to 540, spread 0.19%
    scan: 4314 of 4314 registers took a capture edge in at least one of 64 captures, ...
    mbist: passed in 141 s
    shift_ir: PASS, both rails within 2.0% at 1.25 times the shift workload's power, 192 s
    shift_ir: PASS, both rails within 2.0% at 1.25 times the func workload's power, 188 s
    checks: PASS, every own check

Utilization, hold buffer area and skew are release 1.3's, since no cell moved
and the clock tree kept its cells. The taken spare register is on chain 0, in
shift group 0, and the scan test captured it with the other 4,313.

Hand-off
--------

::

    spare_cells: PASS reach        farthest of 44247 cells 181.7 um from the free spares of a cluster (g_bank\[8\].u_bank.rdata\[21\]$_DFF_P__1447, nearest c18), limit 200 um
    spare_cells: wrote build/handoff/base/moco_spare_cells.txt, 36 clusters, 612 cells
    compare_arcs: 396 arcs in 12 modes and corners, the models within 10 ps of the flat block, the late and early models with the derates on
    handoff-test: PASS, every view of build/handoff/base read back (109 s)

The views come from the changed database. The spare list marks the 25 taken
spares ``used`` and measures the reach from the free spares alone (181.7 um,
180.9 um in release 1.3 from all spares). The views equal those of run 6
(``make handoff VARIANT=p1``) file for file, except the three SPEF files in
their date line, the spare list in the database paths of its header, and the
GDS, which is equal on all 35 layers (``flow/eco/mask_diff.py``) and differs
in its time stamps.

Not run in the release
----------------------

- The kit's extra DRC rules and its density rules. The decks that read a
  changed layer ran apart on run 6's GDS, which equals this release's on
  every layer (runs/extra-rules.rst, section Release 1.4).
- LVS of ``moco.gds`` against ``moco_supply.v``; ``moco.gds`` is a byte copy
  of the final GDS that sign-off's LVS passed.
- ``make release`` of release 1.3 and release 1.2 from their own commits was
  not run again. This release's base build repeats release 1.3's flow from
  release 1.3's RTL with the same checksums (one stage aside, see The base),
  and release 1.2's commit and flow are unchanged.
