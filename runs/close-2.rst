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

Closing run 3
-------------

Variant c3, the flow of commit ae7a360, which the release repeats: closing
run 2's flow with repeaters on the write-bus trunks as well
(runs/write-bus.rst). It ran from synthesis to GDS in one piece from 08:50
to 09:58.

===================== ============== ============== ===========================
stage                 setup (ns)     hold (ns)      notes
===================== ============== ============== ===========================
placement, repaired   +0.416         not timed      75 trunk repeaters
tree, repaired        +0.079         +0.049         737 hold buffers
global route          +0.316         +0.031         182 hold buffers
detailed route        -0.366         -0.011         0 violations; lane 0
ECO round 1           +0.035         -0.075         209 cells, 2 resized,
                                                    374 nets, 1 slew miss
ECO round 2           +0.382         +0.014         31 cells, 1 resized,
                                                    59 nets, clean
sign-off              +0.382         +0.033 (func)  SIGNOFF PASS, 29 checks
===================== ============== ============== ===========================

``signoff run signoff/moco.toml -D variant=c3 --record`` (build/signoff/c3)
ended in SIGNOFF PASS with 29 checks passed and wrote runs/signoff.csv::

    PASS  electrical   37 of 37 items passed, 252 s
    PASS  slack        75 of 75 items passed, 254 s
    PASS  drc          3 of 3 items passed, 906 s
    SIGNOFF PASS moco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.382 ns at the slow corner (typical +1.957, fast +2.797,
shift +2.239), hold +0.033 ns on registers in func and +0.0097 ns on
antenna-diode pins under the held-input bound in shift, worst capacitance
266.9 fF of 300 (``g_bank[10].u_bank.rdata[16]``), worst slew 0.574 of
0.595 ns (an A_BIST_DIN pin), 44,524 cells placed, 716,124 um2 of cells
(52.04%), wire 2,877,489 um, power 43.76 mW, IR drop 0.37%, port skew
0.249 ns.

Own checks (``make checks VARIANT=c3``): utilization 52.039%, hold buffers
2.72%, write bus passed (longest hop 533 um), scan passed (8 chains of 538
to 540, 4,313 registers, 87 of 87 clock gates opened by 6 loads, every
register captured), memory test passed, drop at 1.25 times the power 0.26%
and 0.28% in shift (22.03 mW) and 0.45% and 0.46% in func (35.23 mW). The
skew check failed::

    skew: core_clk at 4224 register clock pins            0.603 ns, limit 0.600 ns  FAIL
    skew:   earliest 3.643 ns at u_readout.transport[361]$_DFF_P_/CLK (early arrival 3.292 ns)
    skew:   latest   4.246 ns at u_tracker.norm_shift[3]$_DFFE_PN0P_/CLK

The shift groups were within 0.246 to 0.349 ns. The skew was 0.600 ns
before the ECO already, on the detailed routes, so the ECO did not make
it. It was 0.419 ns in closing run 1 and 0.559 ns in closing run 2. The
tree's balancer, which works on placement estimates, ended at a spread of
0.163 ns in closing run 1 and at 0.255 and 0.247 ns in runs 2 and 3, whose
placement stages ran with the fitted wire RC instead of the platform's; the
extraction adds 0.26 to 0.36 ns to that spread. Whether the wire RC or the
placement's own variation from the write-bus and tie-cell changes is the
cause was not settled before the release run started.

Closing run 4 (variant c4) tested the first: closing run 3's flow with the
platform's wire RC in the placement and tree stages and the fitted layer RC
kept, at 4 threads, run beside the release. Its balancer ended at a spread
of 0.241 ns, as in runs 2 and 3, so the wire RC is not the cause. The run
was stopped after the tree, as it could not settle more. The skew miss
stays open: the balancer's one pass, level by level on placement estimates
with a tolerance of 0.15 ns, leaves 0.24 to 0.26 ns on this placement, and
the routes add the rest. A second balancing pass on the global route's or
the extraction's arrivals was not tried.

The cause was found after release 1.1: the placement estimate's clock wire
resistance, and closing run 5 fixed it (runs/clock-skew.rst).
