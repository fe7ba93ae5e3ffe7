Closing runs 2 and 3
====================

Both took the frozen RTL from synthesis to GDS at 8 threads in the project's
build folder, after closing run 1 (runs/close-1.rst), with three changes to
the flow:

- the layer and wire RC fitted to the kit's extraction of closing run 1
  (``flow/scripts/layer_rc.tcl``, runs/corners.rst);
- repeaters on the write bus, one at each bank (``write_bus.tcl``,
  runs/write-bus.rst);
- tie cells moved beside their loads (``tie_cells.tcl``, runs/write-bus.rst).

Neither is the closing run from a clean checkout; the release run is
(runs/release-1.1.rst).

Closing run 2
-------------

Variant c2. Its first start was stopped in the ECO stage, because the
write-bus nets, named after their buffers, could not be read back from the
SPEF (runs/write-bus.rst). The run was started again from global placement
with the nets renamed; synthesis and the floorplan were kept, since their
inputs had not changed. The first start had placed with an earlier fit
(layer values fitted to drawn lengths); the rerun used the fit that the
flow now has in every stage.

===================== ============== ============== ===========================
stage                 setup (ns)     hold (ns)      notes
===================== ============== ============== ===========================
placement, repaired   +0.417         not timed
tree, repaired        +0.086         +0.051         707 hold buffers
global route          +0.330         +0.043         127 hold buffers
detailed route        -0.458         -0.002         0 violations; lane 0
ECO round 1           +0.219         +0.035         190 cells, 369 nets
ECO round 2           +0.219         +0.050         22 cells, 42 nets
sign-off              +0.219         +0.029 (func)  SIGNOFF PASS, 29 checks
===================== ============== ============== ===========================

Setup at the slow corner, hold at the fast corner, from the flow's own
timing (global route by estimate, later stages by the ECO stage's
extraction). The detailed route lost 0.79 ns on lane 0's row adders against
the global route's estimate, behind a sample register driving 1,231 um of
Metal5 (runs/corners.rst); the ECO fixed it with one resize.

``signoff run signoff/moco.toml -D variant=c2 --record`` (build/signoff/c2)
ended in SIGNOFF PASS with 29 checks passed, from 08:45 to 09:01::

    PASS  electrical   37 of 37 items passed, 252 s
    PASS  slack        75 of 75 items passed, 262 s
    PASS  drc          3 of 3 items passed, 902 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS moco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.219 ns (typical +1.969, fast +2.785), hold +0.029 ns on
registers in func and +0.0085 ns on antenna-diode pins in shift, worst
capacitance 272 fF of 300 (``g_bank[7].u_bank.rdata[30]``), worst slew
0.547 of 0.595 ns, 44,290 cells placed, 713,081 um2 of cells (51.94%),
power 43.48 mW, IR drop 0.37%, clock skew figure 0.529 ns, port skew
0.215 ns.

Its own checks passed but for the write bus: utilization 51.945%, hold
buffers 2.47%, skew within 0.6 ns. ``flow/checks/write_bus.tcl`` failed on
the trunks from the writer to the groups, which had no repeaters yet
(runs/write-bus.rst). The scan, memory-test and drop checks ran on it too
and are not recorded here, since closing run 3 replaces the database.
