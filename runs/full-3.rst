Full pass 3
===========

Run full-3 (variant base) is the pass after RTL freeze. It ran the flow of
commit 2104088 from synthesis to GDS with ``make -f flow/Makefile gds`` on the
frozen outline (3,796.32 x 846.72 um core), then ``signoff run
signoff/moco.toml`` and ``make checks``. Two steps were not the flow's own
make: the stage stamps were rewritten after the synthesis stamp was narrowed
to the flow's constraints (synthesis gave the same database, sha1
e7e0515c), and the ECO stage's rejection, which ``flow/scripts/eco.tcl`` now
makes itself, was applied by hand by restoring ``5_2_drt.odb`` before fill.

Stages
------

======================= ========= ========= ========= ================================
stage                   WNS ns    TNS ns    hold ns   other
======================= ========= ========= ========= ================================
placement, repaired     -0.066    -0.591              ideal clocks
clock tree, repaired    -0.025              0.051     838 hold buffers, 341 balance cells
global route            -0.02     -0.06               overflow 0, 48 hold buffers
detailed route                                        0 violations, 8 diodes
ECO, before             -0.438    -21.131   -0.043    1.12 x capacitance (slow)
ECO, after (rejected)   -1.631    -25.851   -0.005    233 cells, every route rebuilt
final                                                 722,275 um2 of cells, 52.23%
======================= ========= ========= ========= ================================

The tree builder ran without its own latency balancer, and
``flow/scripts/clock_balance.tcl`` delayed the early branches::

    clock_balance: after, core_clk from 4.107 to 4.387 ns at 4224 registers, spread 0.280 ns
    clock_balance: after, shift_clk0 from 3.227 to 3.481 ns at 1077 registers, spread 0.254 ns
    clock_balance: 2 macros moved up, macros at 3.806 to 4.000 ns against 3.857 ns planned

The ECO stage repaired on capacitance scaled to the slow corner's maximum RC,
and found the design 0.438 ns short there, against -0.02 ns at global route
on nominal estimates. Its repair (84 buffers for slew and capacitance, 107
hold buffers, sizing) was followed by a new global and detailed route of
every net, which lengthened the readout's selection nets that the repair had
sized for::

    1    0.125    2.454    1.794   10.131 ^ _48235_/Y (sg13g2_a221oi_1)
    1    0.144    1.770    2.326   12.457 v _48240_/Y (sg13g2_a22oi_1)
    ...
   -1.631   slack (VIOLATED)

The stage now keeps the routed database whenever its result is worse, so the
final database is the one that detailed routing made. Fixing the last
violations on the routed database is open: it needs an incremental route
that the router accepts, which the off-grid macro and port pins prevented in
full pass 1.
