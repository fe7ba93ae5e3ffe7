Release 1.6
===========

Release 1.6 was built by ``make release`` from a clean clone of commit
9972ba7. It carries the core-ready handshake (run record *APB read across a
core reset*) and is laid out again by the whole flow. It repeats the
development run of the same commit, and signs off. Its own skew check
misses release 1.5's targets, so ``make release`` failed.

Release run
-----------

It ran from a clean clone of commit 9972ba7, with an empty build folder and
an empty home folder, in one command at 4 threads::

    git clone <repository> src && cd src
    HOME=<empty folder> make release JOBS=4

on 2026-12-26 from 11:22:57 to 13:51:36 (UTC), with exit status 2 (make's status for the failed
release target).

=================================== ======== ===============================================
step                                result   what happened
=================================== ======== ===============================================
flow to GDS                         done     11:22:57 to 12:59:18: placement at 11:30:47,
                                             tree stage at 11:41:44, global route at
                                             11:47:11, detailed route at 12:16:41, ECO
                                             to 12:54:39, fill and GDS to 12:59:18
``signoff run ... --release``       PASS     SIGNOFF PASS, 29 passed, not applicable lock,
                                             frozen, rebuilt, levels and faults; record 19
                                             of 19 within the tolerance of
                                             ``runs/signoff.csv`` (to 13:22:04)
``make checks``                     FAIL     every own check passed but ``skew.tcl``
                                             (func 0.3040 and capture 0.3625 ns against
                                             release 1.5's target of 0.293 ns), to 13:46
``make handoff``                    PASS     every view of ``build/handoff/base`` read back
                                             (101 s), 396 arcs within 10 ps, to 13:51:36
=================================== ======== ===============================================

The final DEF, netlist and SDC are equal byte for byte to the development
run's, and ``flow/eco/mask_diff.py`` finds 0 of 35 GDS layers changed
between the two files, which differ in 1,368 bytes of their headers
(``build/mask16/dev-rel16.txt``). Of the 125 figures of the sign-off report,
all equal the development run's but the RTL simulation's time (12.4 against
15.1 s). The lock check had nothing to compare in the clean clone, and
``signoff lock`` passes in the project.

======================================= ==================== ==================== ==============
figure                                  release 1.5          release 1.6          limit
======================================= ==================== ==================== ==============
power, workload (power_mw)              33.987 mW            33.768 mW            none
clock network (clock_power_mw)          7.320 mW             7.337 mW             none
setup, slow corner                      +0.268 ns            +0.355 ns            0
hold, func, capture and bist, fast      +0.069 ns            +0.076 ns            0
hold, shift, fast corner                +0.070 ns            +0.076 ns            0
clock slew (clock_slew_ps)              113.5 ps             136.3 ps             150
core_clk skew at registers, func        0.188 ns             0.304 ns             0.6 (0.293)
core_clk skew at registers, capture     0.198 ns             0.363 ns             0.6 (0.293)
core_clk skew at macros                 0.265 ns             0.175 ns             0.6 (0.282)
shift group skew                        0.125 to 0.169 ns    0.154 to 0.211 ns    0.6 (0.253)
hold buffer area                        2.20%                2.17%                8%
utilization                             50.474%              50.473%              53%
IR drop, workload (VSS, VDD)            0.31%, 0.29%         0.33%, 0.30%         1.6%
drop at 1.25 x power, func (VDD, VSS)   0.362%, 0.384%       0.375%, 0.412%       2%
drop at 1.25 x power, shift (VDD, VSS)  0.220%, 0.230%       0.212%, 0.225%       2%
scan registers, chain lengths           4,314, 538 to 540    4,318, 539 to 541    within 5%
======================================= ==================== ==================== ==============

The figures in brackets are the own skew check's targets, which release 1.5
set. The four new registers are core_ready, the two stages of the bridge's
core_ready synchronizer and one more bridge state bit.

Development runs
----------------

The development run of the same flow in the working build (variant base)
gave the record that the release compares with: the whole flow at commit
4dde550 (08:36 to 10:08 UTC), the ECO stage again at 9972ba7 (10:25 to
11:06 UTC) and ``signoff run signoff/moco.toml -D variant=base --record``
(11:06 to 11:23 UTC), SIGNOFF PASS with 29 checks passed. Its own checks
(11:06 to 11:32 UTC) failed in ``skew.tcl`` alone, and ``make handoff``
(11:32 to 11:38 UTC) read every view back.

``make spare-trial VARIANT=base`` on that database (11:38 to 11:46 UTC)
joined spare_c23_buf0 between _53907_/Y and _53908_/A on net _12524_,
12.2 um from pin to pin, rerouted 3 nets (_12524_, spare_c23_lo1_net and
eco_spare_c23_buf0), and left setup and hold at +0.355 and +0.076 ns.
Sign-off's frozen check passed with the base layers and placement held::

    PASS  frozen       2 of 2 items passed, 90 s

Not run for this release: the kit's extra DRC rules, the kit's transistor
LVS of the hand-off GDS, ``make equiv14`` (release 1.4's RTL differs in
the handshake) and a layer-by-layer comparison with release 1.5's GDS,
which was not rebuilt here.
