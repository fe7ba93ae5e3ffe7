Release 1.5
===========

Release 1.5 is not yet released. This record holds the first attempt at
``make release`` and what it found.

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
``signoff run ... --release         ERROR    "CI and releases compare figures with the record;
--record``                                   write it in a run of your own": no check ran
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
run of the commit that holds the fixes should repeat t8 at 4 threads, as
the first attempt repeated t7; it has not run.
