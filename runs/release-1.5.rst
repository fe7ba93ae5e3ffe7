Release 1.5
===========

Release 1.5 was built by ``make release`` from a clean clone of commit
f984e03. It repeats the candidate trial t8 exactly and signs off. The first
attempt, at commit 243c746, found three faults, which are given below with
their fixes.

Release run
-----------

It ran from a clean clone of commit f984e03, with an empty build folder and
an empty home folder, in one command at 4 threads::

    git clone <repository> src && cd src
    HOME=<empty folder> make release JOBS=4

on 2026-12-25 from 19:57:41 to 21:47:20 (UTC), with exit status 0.

=================================== ======== ===============================================
step                                result   what happened
=================================== ======== ===============================================
flow to GDS                         done     19:57:41 to 21:04:36: placement at 20:02:55,
                                             tree stage at 20:10:40, global route at
                                             20:14:41, detailed route at 20:35:11, ECO and
                                             fill to 21:01:25
``signoff run ... --release``       PASS     SIGNOFF PASS, 29 passed, not applicable lock,
                                             frozen, rebuilt, levels and faults; record 19
                                             of 19 within the tolerance of
                                             ``runs/signoff.csv``
``make equiv14``                    PASS     SIGNOFF PARTIAL with equiv passed (6 of 6
                                             items, 22 s) against release 1.4's synthesized
                                             RTL
``make checks``                     PASS     every own check, below
``make handoff``                    PASS     every view of ``build/handoff/base`` read back
                                             (79 s), 396 arcs within 10 ps
=================================== ======== ===============================================

The final DEF, netlist and SDC are equal byte for byte to trial t8's, and
the SPEF differs only in its date line. The GDS differs in 1,368 bytes of
its headers, and ``flow/eco/mask_diff.py`` finds 0 of 35 layers changed
between the two files (``build/mask15/t8-rel15.txt``). Every one of the 125
figures of the sign-off report equals t8's recorded run
(``build/signoff/t8-record``) but the RTL simulation's time (11.1 against
9.4 s) and the DRC count, which the record run did not reach.

======================================= ==================== ==================== ==============
figure                                  release 1.4          release 1.5          target
======================================= ==================== ==================== ==============
power, workload (power_mw)              43.885 mW            33.987 mW            at most 39.613
clock network (clock_power_mw)          17.086 mW            7.320 mW             at most 12.814
setup, slow corner                      +0.257 ns            +0.268 ns            at least 0.25
hold, func and bist, fast corner        +0.060 ns            +0.069 ns            at least 0.059
hold, capture, fast corner              +0.059 ns            +0.069 ns            at least 0.059
hold, shift, fast corner                +0.065 ns            +0.070 ns            at least 0.065
core_clk skew at registers, func        0.415 ns             0.188 ns             at most 0.293
core_clk skew at registers, capture     0.447 ns             0.198 ns             at most 0.293
core_clk skew at macros                 0.282 ns             0.265 ns             at most 0.282
shift group skew                        0.179 to 0.253 ns    0.125 to 0.169 ns    at most 0.253
core_clk insertion, slow, models        3.07 to 3.94 ns      2.58 to 3.31 ns      below 1.4's
IR drop, workload (sign-off)            0.37%                0.31%                at most 1.6%
hold buffer area                        2.32%                2.20%                reported
utilization                             52.16%               50.47%               53%
======================================= ==================== ==================== ==============

The skew rows come from ``flow/checks/skew.tcl`` in the release's own
checks, the insertion delay from the hand-off models (``make
handoff-tables`` on ``build/handoff/base``, whose tables equal t8's), and the
rest from the sign-off run. Release 1.4's figures are from its own record
and from runs/clock-power.rst.

The own checks of the release run:

- utilization 50.474% of the core (limit 53%), hold buffers 14,615 um2,
  2.20% of the standard-cell area;
- skew PASS in func, capture and shift (above);
- write bus PASS, longest hop 479 um (limit 600 um);
- scan: 8 chains of 538 to 540, 4,314 registers, 0 mismatches in the flush,
  shift and every capture, 87 of 87 clock gates opened by 6 loads;
- memory test: bist_done after 10,250 cycles with good macros, both injected
  faults (A_DOUT[7] of bank 7, cell 280 bit 5 of bank 11) found with the
  right BIST register;
- drop at 1.25 times the power, slow corner: shift 17.16 mW, 0.220% (VDD)
  and 0.230% (VSS); functional workload 27.54 mW, 0.362% and 0.384%.

The release's layout picture is ``doc/routed.png`` and its drop maps are in
``doc/ir``, both from the release build.

Not part of the release run
---------------------------

- ``signoff lock`` passes on the same commit and was run apart.
- The kit's extra DRC rules ran apart from sign-off, on t8's GDS, which
  equals the release's on every layer: all six decks found nothing, the
  latch-up deck included (19:58 to 00:58 UTC, runs/extra-rules.rst).
- The kit's LVS deck on the hand-off GDS against ``moco_supply.v`` ran to
  its end and skipped the top for a fault between two views of the kit's
  SRAM (runs/handoff-lvs.rst).
- The spare trial's frozen check ran on t8 (``make spare-trial
  VARIANT=t8``): frozen PASS, one spare buffer joined into a live net, 3 nets
  rerouted, farthest cell 183.1 um from a cluster's free spares. The full
  trial with ``--record`` on the same database (22:05 to 22:24 UTC) ended in
  SIGNOFF PASS with 30 checks and renewed the ``spare_trial`` rows of
  ``runs/signoff.csv`` (runs/clock-power.rst).
- The router's clock-net spacing markers were read on t8's final database
  and measured (runs/clock-spacing.rst).
- The mask comparison with release 1.4 ran on t8's GDS: 19 of 35 layers
  differ, every drawn layer of the cells and of Metal1 to Metal5 with their
  vias, while the SRAM, TopVia1, TopMetal1 and the pin layers of Metal2 to
  Metal4 and TopMetal1 are equal (``build/mask15/rel14-t8.txt``).

First attempt
-------------

It ran from a clean clone of commit 243c746, with an empty build folder, in
one command at 4 threads::

    git clone <repository> src && cd src && ln -s <empty folder> build
    make release JOBS=4

on 2026-12-25 from 17:17:01 to 18:34:00 (UTC), with exit status 2. The
flow ran from the RTL to GDS in 65 minutes (GDS at 18:22:01): tree stage
562 s, global route 234 s, detailed route 1,267 s. Its final DEF and
netlist equal those of trial t7 (runs/clock-power.rst) byte for byte (MD5
745ebba6 and f2b2a84a), since t7 ran the same commit's flow from the same
placement at the same thread count.

=================================== ======== ===============================================
step                                result   what happened
=================================== ======== ===============================================
flow to GDS                         done     equal to trial t7
sign-off with ``--release``         ERROR    "CI and releases compare figures with the record;
and ``--record``                             write it in a run of your own": no check ran
``make equiv14``                    PASS     the final netlist against release 1.4's
                                             synthesized RTL, equiv passed, 41 s with the
                                             synthesis
``make checks``                     FAIL     utilization 50.468%, hold buffers 2.17%, skew
                                             (func, capture, shift), write bus (longest hop
                                             479 um), scan (chains 538 to 540, 4,314 of 4,314
                                             registers captured) and memory test passed;
                                             both drop checks failed, "no [power] sources for
                                             VDD and VSS in signoff/moco.toml"
``make handoff``                    FAIL     stopped at once for want of the drop maps
=================================== ======== ===============================================

The three faults and their fixes on main:

- The release target asked the sign-off command to record its figures in the
  release run, which it refuses. A development run of the same flow now
  records them (``signoff run signoff/moco.toml --record``), and the release
  run compares with them.
- ``flow/checks/shift_ir.tcl`` read the ``[power]`` table from
  ``signoff/moco.toml``, which moved to ``signoff/block.toml`` when the
  configuration was split for the equivalence with release 1.4. It now reads
  ``signoff/block.toml``.
- A sign-off run of the candidate layout in the working build (variant t7,
  ``--only slack,clocks,electrical,power,ir``, 17:13 to 17:27 UTC) passed
  every item, but read hold +0.0515 ns in func and bist and +0.0522 ns in
  capture at the fast corner, against the target of +0.059 ns. The worst
  paths run from in_data ports to ``u_writer.wr_data`` registers. The port
  budgets count from the register nearest the mean clock arrival, which the
  constraints name as a reference pin. The ECO read the constraints stored
  after the tree stage, whose reference pin (``u_readout.transport[163]``)
  the routed tree and the ECO's own balancing had moved away from the mean,
  while sign-off, which reads the constraints afresh, chose
  ``u_correlator.square_carry[6]``. The ECO therefore saw +0.08 ns on
  ``u_writer.wr_data[125]``, and sign-off +0.05 ns. The ECO now starts from
  the placement's constraints and sources the flow's constraints once the
  extraction is read, as the tree stage does, which gives +0.05 ns on that
  path before repair. Sourcing them over constraints that already hold
  reference pins stopped the timer (signal 11), so the ECO does so once a
  session.

Figures of the candidate
------------------------

From the sign-off run of t7 above (typical corner power from the workload,
slow-corner setup):

======================================= ====================== ==================
figure                                  release 1.4            t7
======================================= ====================== ==================
power, workload (power_mw)              43.885 mW              33.979 mW
clock network (clock_power_mw)          17.086 mW              7.320 mW
setup, slow corner                      +0.257 ns              +0.413 ns
hold, func and bist, fast corner        +0.060 ns              +0.052 ns
hold, capture, fast corner              +0.059 ns              +0.052 ns
hold, shift, fast corner                +0.065 ns              +0.070 ns
sign-off clock skew (clock_skew_ns)     0.422 ns               0.190 ns
port skew                               0.135 ns               0.091 ns
======================================= ====================== ==================

Both power targets are met (at most 12.814 mW and 39.613 mW), and the skew
targets on the own check (runs/clock-power.rst, section Routed trees). The
hold target is missed on t7 and is what the ECO fix above is for.

The candidate, trial t8
-----------------------

Trial t8 took t7's routed database through the fixed ECO. In development
runs it passed every sign-off check (the full run with ``--record`` for 27
checks, and drc and lvs in a run of their own on its GDS), ``make
equiv14``, every own check, ``make handoff`` and the spare trial's frozen
check, and it meets every target of the clock work (runs/clock-power.rst,
sections Release 1.5's candidate and The rest of the release's checks on
t8). Its figures are the ones recorded in ``runs/signoff.csv``. The release
run of the commit that holds the fixes repeated t8 at 4 threads (Release run, above).
