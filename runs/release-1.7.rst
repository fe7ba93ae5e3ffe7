Release 1.7
===========

Release 1.7 was built by ``make release`` from a clean clone of commit
61730b0. Its RTL is release 1.6's. The whole flow lays it out again with
the APB clock tree balanced in capture as well as in shift
(``CLOCK_BALANCE_APB_CAPTURE``, run record *APB read across a core reset*,
*Trials a1 and a2*). It repeats the development run a2 byte for byte in its
DEF, netlist and SDC, signs off with the release bars, and passes every own
check, so ``make release`` ended with exit status 0.

Release run
-----------

It ran from a clean clone of commit 61730b0, with an empty build folder and
an empty home folder, in one command at 4 threads::

    git clone <repository> src && cd src
    HOME=<empty folder> make release JOBS=4

on 2026-12-26 from 21:05:51 to 23:12:57 (UTC), with exit status 0.

=================================== ======== ===============================================
step                                result   what happened
=================================== ======== ===============================================
flow to GDS                         done     21:05:51 to 22:29:43: global placement at
                                             21:09:15, tree stage at 21:21:11, global route
                                             at 21:25:49, detailed route at 21:52:10, ECO
                                             to 22:25:39, fill and GDS to 22:29:43
``signoff run ... --release``       PASS     SIGNOFF PASS, 29 passed, not applicable lock,
                                             frozen, rebuilt, levels and faults; record 19
                                             of 19 within the tolerance of
                                             ``runs/signoff.csv`` (to 22:48:22)
``make checks``                     PASS     every own check passed, ``skew.tcl`` in func,
                                             capture and shift included (to 23:08)
``make handoff``                    PASS     every view of ``build/handoff/base`` read back
                                             (81 s), 396 arcs within 10 ps, to 23:12:57
=================================== ======== ===============================================

The final DEF, netlist and SDC are equal byte for byte to those of the
development run a2, and ``flow/eco/mask_diff.py`` finds 0 of 35 GDS layers
changed between the two files, which differ in 1,368 bytes of their headers
(``build/mask17/dev-rel17.txt``, 19 s). Of the 125 figures of the sign-off
report, all equal the development run's but the RTL simulation's time (10.0
against 9.5 s). The hand-off's timing models, constraints, netlist and LEF
equal the development run's byte for byte, and its SPEF files differ in their
date lines alone, so the tables of the integration notes, made from the
development run's hand-off, hold for the release. The lock check had
nothing to compare in the clean clone; in the project it passed in the
development run's sign-off.

======================================= ==================== ==================== ==============
figure                                  release 1.6          release 1.7          limit
======================================= ==================== ==================== ==============
power, workload (power_mw)              33.768 mW            33.762 mW            none
clock network (clock_power_mw)          7.337 mW             7.339 mW             none
setup, slow corner                      +0.355 ns            +0.479 ns            0
hold, func and bist, fast corner        +0.076 ns            +0.075 ns            0
hold, capture, fast corner              +0.076 ns            +0.071 ns            0
hold, shift, fast corner                +0.076 ns            +0.075 ns            0
setup, shift, slow corner               +1.442 ns            +2.543 ns            0
clock slew (clock_slew_ps)              136.3 ps             124.6 ps             150
sign-off clock skew (clock_skew_ns)     0.333 ns             0.257 ns             0.6
core_clk skew at registers, func        0.304 ns             0.263 ns             0.6 (0.293)
core_clk skew at registers, capture     0.363 ns             0.263 ns             0.6 (0.293)
core_clk skew at macros                 0.175 ns             0.172 ns             0.6 (0.282)
shift group skew                        0.154 to 0.211 ns    0.156 to 0.198 ns    0.6 (0.253)
hold buffer area                        2.17%                2.13%                8%
utilization                             50.473%              50.471%              53%
IR drop, workload (VSS, VDD)            0.33%, 0.30%         0.33%, 0.30%         1.6%
drop at 1.25 x power, func (VDD, VSS)   0.375%, 0.412%       0.375%, 0.412%       2%
drop at 1.25 x power, shift (VDD, VSS)  0.212%, 0.225%       0.213%, 0.226%       2%
scan registers, chain lengths           4,318, 539 to 541    4,318, 539 to 541    within 5%
======================================= ==================== ==================== ==============

The figures in brackets are the own skew check's targets, which release 1.5
set. The capture hold of +0.071 ns is between u_regs.ack_rdata[27] and
u_apb_bridge.prdata[27]. In capture the APB registers now take core_clk no
later than 3.476 ns at the slow corner (``skew.tcl``), where in release 1.6
they were the block's latest registers at 3.562 ns.

Development run
---------------

Development run a2 gave the record that the release compares with. It ran
at commit c93fc4c, with ``CLOCK_BALANCE_APB_CAPTURE=1`` given on the
command line, from the tree stage on a copy of the placed database of the
development run of the same commit (variant base, whose scripts and
settings up to placement equal 61730b0's)::

    make gds VARIANT=a2 JOBS=4 CLOCK_BALANCE_APB_CAPTURE=1         (19:11 to 20:39 UTC)
    signoff run signoff/moco.toml -D variant=a2 --record -j 4 --out build/signoff/a2
                                                                   (20:41 to 20:59 UTC)
    make -k checks VARIANT=a2 JOBS=4                               (20:41 to 21:00 UTC)

Sign-off gave SIGNOFF PASS with 29 checks passed, and wrote its 17 figures
to ``runs/signoff.csv``, which commit 61730b0 carries with the setting's
new default. Every own check passed. ``make -j 4 handoff VARIANT=a2`` and
``make handoff-tables VARIANT=a2`` (21:17 to 21:25 UTC) read every view
back and gave the tables of the integration notes, which the release's
hand-off repeats (below).

``make spare-trial VARIANT=a2`` (21:06 to 21:13 UTC) joined spare_c23_buf0
between _53907_/Y and _53908_/A on net _12524_, 12.2 um from pin to pin,
rerouted 3 nets (_12524_, spare_c23_lo1_net and eco_spare_c23_buf0), and
passed sign-off's frozen check with the base layers and placement held::

    PASS  frozen       2 of 2 items passed, 65 s

Its own timing view read setup +0.478 ns and hold +0.037 ns before and after
the change. The hold figure is lower than sign-off's +0.071 ns because the
trial times the ports against the flow's written SDC, whose core_clk port
budgets name u_tracker.u_cordic.iteration[1] as their reference register;
at the fast corner that register's clock arrives at 1.213 ns and
u_writer.wr_data[127]'s at 1.376 ns, so in_data[127] reads +0.037 ns
(``report_checks -path_delay min`` on the trial's database and SPEF, read
in a scratch session). Sign-off and the hand-off constraints pick their
reference register on the extraction. Release 1.6's trial read the same
figures as its sign-off, since its written SDC named another register.

Not run for this release: the kit's extra DRC rules, the kit's transistor
LVS of the hand-off GDS, ``make equiv14`` (release 1.4's RTL differs in
the handshake) and a layer-by-layer comparison with release 1.6's GDS,
which was not rebuilt here.
