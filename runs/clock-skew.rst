Clock skew within core_clk
==========================

Before
------

Closing run 3 (variant c3, commit ae7a360) and release 1.1 signed off, and
the own skew check failed on both::

    skew: core_clk at 4224 register clock pins            0.603 ns, limit 0.600 ns  FAIL
    skew:   earliest 3.643 ns at u_readout.transport[361]$_DFF_P_/CLK (early arrival 3.292 ns)
    skew:   latest   4.246 ns at u_tracker.norm_shift[3]$_DFFE_PN0P_/CLK

The figure was 0.419 ns in closing run 1 and 0.559 ns in closing run 2. The
tree's balancer (``flow/scripts/clock_balance.tcl``), which delays each
branch from the timer's arrivals on the placement estimate, ended at a
spread of 0.247 ns in closing run 3, so the routed tree added about 0.35 ns.
Closing run 4 had ruled out the choice between the platform's and the
fitted wire RC as a whole (runs/close-2.rst).

Cause
-----

``flow/diagnose/clock_arrivals.tcl`` writes the core_clk arrival at every
pin of the tree, from the registers up to the port, and
``flow/diagnose/compare_arrivals.py`` compares an estimate with an
extraction register by register. On closing run 3, the placement estimate
of its clock-tree database (``4_cts.odb``, the flow's fitted RC at nominal
capacitance) against the extraction of its routed database (``5_2_drt.odb``
with ``5_2_drt_slow.spef``)::

    c3_cts_old.tsv: 4218 registers, error +0.258 to +0.652 ns (range 0.394, 5th to 95th percentile 0.257), estimated spread 0.304 ns

``compare_arrivals.py`` stops with a FAIL on a file with a malformed line
or with registers missing; it was seen to fail on a copy of the extraction's
file cut off mid-line. The estimate was late everywhere, but by 0.26 ns on some branches and
0.65 ns on others, and the balancer cannot see a difference that the
estimate does not hold. Walking the tree pin by pin showed where the error
grew: on the earliest register's path (group 1, a readout transport gate)
it rose from 0.23 ns at the root to 0.37 ns over the 800 um wire to the
group's mode multiplexer, to 0.47 ns along group 1's trunk, and to 0.57 ns
over the 1,000 um wire to the transport gate; on the latest register's
path (group 2), where the balancer had put delay cells on short wires, it
stayed at 0.27 ns. The error follows the long clock wires.

The flow's clock wire RC was 2.31 ohm/um and 0.150 fF/um: the extracted
total resistance of the routed clock nets over their total length
(``fit_layer_rc.py`` on closing run 1). That total counts each via and pin
stub of the many short leaf nets into every micron. A least-squares fit of
each clock net's resistance to its routed length and its via count, on the
same 2,169 nets, gives 0.44 ohm/um of wire and 20.1 ohm a via, as the
fitted Metal3 and Metal5 layer resistance (0.44 ohm/um) has it; the long
clock nets of 200 um and more fit 0.44 ohm/um as well. The placement
estimate therefore made each long clock wire's own delay five times too
long.

Fix
---

``fit_layer_rc.py`` now fits the clock wire resistance with a via term and
writes the length term alone (a placement estimate has no via term, and a
via's 20 ohm is small beside a clock buffer's drive).
``make layer-rc RC_VARIANT=c1`` regenerated ``flow/scripts/layer_rc.tcl``;
one line changed, ``set_wire_rc -clock -resistance`` from 2.30574E-03 to
4.39419E-04 kohm/um. The signal wire RC, the layer RC and every setting
stand. On closing run 3's databases the estimate's error with the new value::

    c3_cts_new.tsv: 4218 registers, error -0.073 to +0.077 ns (range 0.150, 5th to 95th percentile 0.074), estimated spread 0.654 ns

The clock wire RC is read from the clock-tree stage on; the placement stages
time ideal clocks and repair no clock net, so their result does not depend
on it.

After
-----

Closing run 5 (variant c5) is closing run 3's flow with the new layer RC
file. It started from closing run 3's placement (the stages up to
``3_place.odb`` copied, since they do not read the clock wire RC) and ran
the clock tree, global and detailed routing, the ECO and the GDS at 8
threads.

- The balancer ended at a spread of 0.211 ns (0.247 ns in run 3), at a
  latest register arrival of 4.146 ns (4.724 ns in run 3).
- ``flow/checks/skew.tcl`` on the detailed-routed database before the ECO
  (``5_2_drt.odb``, ``5_2_drt_slow.spef``): core_clk 0.286 ns at 4,224
  register clock pins (0.600 ns in run 3), macros 0.164 ns, group
  multiplexers within 0.060 ns; shift_clk0 to shift_clk3 0.152, 0.215,
  0.151 and 0.254 ns.
- After the ECO, ``make checks VARIANT=c5``: core_clk 0.293 ns at the
  register clock pins and 0.155 ns at the macros, so the skew check passes
  with 0.31 ns to spare. Hold buffers 1.96% of the cell area (2.72% in
  run 3), utilization 51.86%.
- ``signoff run signoff/moco.toml -D variant=c5 --record``
  (build/signoff/c5): SIGNOFF PASS, 29 checks. Setup +0.201 ns at the slow
  corner (+0.382 ns in run 3), hold in func +0.055 ns at the fast corner
  (+0.033 ns), port skew of core_clk 0.091 ns (0.249 ns), power 43.26 mW,
  710,378 um2 of cells, 2,854,090 um of wire. The shift-mode hold figure
  is +0.0062 ns at ``ANTENNA_92/A`` on in_data[114]: the input driver's
  delay into the pin's net under the held inputs' zero minimum delay, which
  cannot go below zero. The worst register endpoint in the shift hold
  report holds by +0.068 ns (+0.057 ns in run 3).
