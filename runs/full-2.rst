Full pass 2
===========

Run full-2 (commit a960be5, variant pass2) took the placed database of
placement run 3 to GDS with ``make -f flow/Makefile FLOW_VARIANT=pass2 gds``,
with the macros clocked ahead of their read registers and the first version
of the rebuilding ECO stage. The final report's stock pictures hung on a
clock load cell with an open output (GUI-0111) and were stopped, and the GDS
was written by hand with ``do-gds``; the final report now leaves before them.
``signoff run signoff/moco.toml -D variant=pass2`` ran on the result, on the
RTL of commit f011101, whose only change is the scan gating of the macro
enables, which the equivalence and RTL checks compare with scan_en low.

Stages
------

======================= ========= ========= ========= ============================
stage                   WNS ns    TNS ns    hold ns   other
======================= ========= ========= ========= ============================
clock tree, repaired    -0.031              0.049     1,240 hold buffers
global route            -0.04     -0.12               overflow 0
detailed route                                        0 violations after 6 passes
ECO, before             -0.174    -1.449    -0.141    extracted, nominal RC
ECO, after              -0.008    -0.008    -0.074    116 cells, every route rebuilt
final                                                 747,018 um2 of cells, 52.9%
======================= ========= ========= ========= ============================

The macros moved up their tree were 0.2 ns ahead of their read registers, and
the read paths left the worst list.

Sign-off
--------

Passed: lock, design, size, equiv, crossings, placement, bench, antenna,
coverage, parasitics, corners, grid, macros, LVS, power, constrained,
exceptions, sdc, gatesim, IR (0.43% on VDD and 0.45% on VSS, limit 1.6%),
mutants and rtl. Failed:

* structure: ``apb_penable`` is unread. The bridge follows the APB phases by
  its own state, so the pin is now listed with its reason.
* routing: 9,836 minimum-area faults on Metal2 to Metal4 and 10 spacing
  faults. The ECO stage wrote the database after extraction, which drops the
  router's patches (sign-off's note: "no wire has a patch"). It now writes the
  database before it extracts.
* electrical: 8 slew, 43 capacitance and 1 fanout faults at the slow corner,
  the worst a writer register driving 359.6 fF against 300 fF. Sign-off times
  the slow corner at 1.12 times the nominal capacitance that the flow
  extracted. The flow now keeps 15% below the slew and capacitance limits,
  and the ECO stage times and repairs at 1.12 and 0.88 times the capacitance.
  The fanout fault is a clock buffer driving 16 sinks
  (``clkbuf_0_u_correlator.later2_clock``), which the ECO stage now splits.
* slack: func setup -0.372 ns at the slow corner (82 endpoints, rotator lane
  rows), hold -0.056 to -0.079 ns (3 to 6 endpoints, readout entries), and in
  shift mode hold misses of up to -3.2 ns from the functional inputs to
  register D pins and output misses of -1.2 ns. The setup and hold misses have
  the same cause as the capacitance faults. The shift misses came from the
  input and output budgets against test_clk that replaced the case analysis on
  the functional pins, while the registers take a shift clock about 3 ns
  later. In shift these pins are held or masked and no register loads D, so
  they are now bounded to one shift period as the static test pins are.
* clocks: port registers up to 1.11 ns from the mean arrival of core_clk
  (limit 0.5 ns). The own skew check read 1.67 ns within core_clk on the tree
  of this pass. The tree builder's latency balancer had lost the arrival of
  registers behind clock gates and padded the wrong branches; full pass 3
  balances the tree by script (``runs/full-3.rst``).
* drc: the main deck found 150 TV1.a and 125 TV1.b faults in the grid's
  TopVia1 arrays and 3 M2.b spacing faults. Of the five decks of extra
  rules, three found nothing, and two had not finished after 110 minutes and
  were stopped with the run, so this run gave no verdict line and no
  report.json.
