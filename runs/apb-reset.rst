APB read across a core reset
============================

A read in flight at a core reset could return a mixture of two values. The
core acknowledged the read and loaded its answer (ack_rdata, ack_slverr),
and the bridge's synchronizer took ack high at apb_clk edge A1. A core reset
just after A1 cleared ack and the core's request synchronizer. The bridge
still held req high, because it takes the answer two apb_clk edges later,
at A3. After the release the core saw req again at its fourth edge and
served the read a second time at its fifth, reloading the answer with
THRESHOLD's reset value. The reload time follows the length of the reset
and A3 follows apb_clk, so the two meet whenever two apb_clk periods exceed
the reset and five core_clk periods, which holds below about 40 MHz. In
silicon each of the 32 bits of PRDATA then takes the old value, the new one,
or goes metastable, with no PSLVERR. A zero-delay simulation gives all-old
or all-new bits, so no bench run failed.

Fix
---

After a core reset the register file serves no request until it has seen
req low. A new level, core_ready, is cleared by the reset and set when the
request synchronizer shows req low. The synchronizer resets high, because a
reset-low synchronizer shows req low for two edges after the release and
set core_ready at once, which the first trial of the test found. core_ready
crosses to the bridge through a second two-stage synchronizer. The bridge
opens a request only with core_ready high. When it waits for an
acknowledge and sees core_ready low, it drops req (state RETRY) and opens
the same request again, with the held write flag, address and data
unchanged, once core_ready is high and ack low. An answer already seen is
taken as it was served, and the core cannot reload it, since it serves
nothing until req has fallen.

Across an APB reset the held request is loaded only at a new start, which
waits for ack low and, with the reset held for its minimum length (two
apb_clk and three core_clk cycles), the core's synchronizer is then low.
Across both resets the bridge is idle and the core waits for req low.

Test
----

``tests/handshake/run.sh`` (verification guide, *Handshake against
resets*) checks the rule itself: the answer must not change from the
bridge's first sample of ack high until one apb_clk edge after req falls,
and the held request may change only while the core's synchronizer and ack
are low. It was run on 2026-12-26 in Icarus Verilog 13 at core_clk 120 MHz
and apb_clk 25 MHz, with the kit's cell and SRAM models, about 8 s each.

=============================================== ================== ==============
case (trials)                                   release 1.5 RTL    mended RTL
=============================================== ================== ==============
core reset 1 ns after the first sample,         41 failures        0
16.67 to 240 ns long (224)
minimum reset 0.25 to 80 ns after it (160)      85 failures        0
core reset after ack, read and write (162)      24 failures        0
core reset after req, write (136)               0                  0
APB reset, alone and with a core reset (42)     0                  0
all (724)                                       150 failures,      0, 121
                                                ``HANDSHAKE FAIL`` requests opened
                                                                   again
=============================================== ================== ==============

Every failure on release 1.5's RTL is an answer changing while the bridge
may take it, found in a copy of the test that reports all of them. In the
first case the resets from 16.67 to 56.67 ns fail. At apb_clk 50 MHz
(``+apb_half=10``) release 1.5's RTL fails 12 of 476 trials, and at 10 MHz
(``+apb_half=50``) 602 of 1,470. The mended RTL passes both, with 476 and
1,470 trials, and at 2 MHz (``+apb_half=250``) all 6,441 trials. The first trial of the mended RTL, with the request
synchronizer still resetting low, failed 126 of 459 trials of an earlier
version of the test in the same way. Six mutants of the new logic
(``tests/handshake/mutants.txt``) all fail the test. The sign-off
command's function checks on the mended RTL passed (bench 17 of 17,
coverage, mutants 29 of 30 and 19 of 20, the same two survivors as
before).

Not covered: a core reset asserted within the setup window of the edge at
which the core serves can make the answer's clock gate load a mixture while
the reset cuts ack short. The bridge takes that answer only if its
synchronizer catches the shortened ack. This is a hazard of the
asynchronous reset that no RTL simulation shows, and the sign-off command
does not judge reset-domain crossings.

Layout
------

The whole flow ran from the mended RTL (variant base, 4 threads) on
2026-12-26 from 08:36 to 10:08 UTC. The sign-off run on it failed one
check, clocks, and passed the 28 others::

    FAIL  clocks       34 of 38 items passed, 490 s
            fail slew/func/typ_1p20V_25C: 171.19 ps (at most 150),
            u_readout.g_lane[0].u_lane.rows_valid$_DFF_PN0_/CLK; 3 of 4318 pins over

All three pins hang on one net, clkbalance_100_net. Its driver is the last
sg13g2_buf_4 of a chain that the tree stage's balancing put in, at
(1444, 232) um, and its three registers lie at (1170, 282), (1187, 282) and
(1943, 274) um, so the net carries 0.143 pF of wire. The slew at the slow
corner is 0.284 ns, and the next worst at any register's clock pin is
0.152 ns. The balancer ends every chain in sg13g2_buf_4 whatever the load,
and in release 1.5's layout no chain met such a spread (largest clock slew
113.5 ps).

The ECO stage now sizes up the driver of a clock net whose slew at a
register's or macro's clock pin is over 0.22 ns at the slow corner, one size
a round (``flow/scripts/clock_slew.tcl``, ``CLOCK_SLEW_LIMIT_NS``). A trial
of the script on the routed database found clkbalance_100 alone over
0.22 ns, and a second driver (clkbalance_1021, 0.202 ns) over 0.2 ns, so
the limit leaves the rest of the tree as it is. Only the ECO stage ran again
(10:25 to 11:06 UTC)::

    clock_slew: round 1, clkbalance_100 from sg13g2_buf_4 to sg13g2_buf_8, slew 0.284 ns
    eco: after, slow corner setup 0.355 ns hold 0.240 ns, fast corner setup 2.966 ns hold 0.076 ns

The sign-off run with ``--record`` on that database (11:06 to 11:23 UTC)
ended in SIGNOFF PASS, 29 passed, and renewed ``runs/signoff.csv``.

Skew
----

The own checks on that database (``make -k checks VARIANT=base``) passed
but for ``flow/checks/skew.tcl``, which holds core_clk to release 1.5's
target of 0.293 ns at the registers::

    skew: core_clk at 4225 register clock pins           0.3040 ns, limit 0.293 ns  FAIL
    skew:   earliest 3.199 ns at u_mbist.bist_wdata[65]$_DFF_PN0_/CLK (early arrival 2.891 ns)
    skew:   latest   3.503 ns at u_readout.g_entry[2].entry_data[69]$_DFF_P_/CLK
    skew: core_clk at 4318 register clock pins           0.3625 ns, limit 0.293 ns  FAIL
    skew:   latest   3.562 ns at u_apb_bridge.prdata[16]$_DFF_PN0_/CLK

The specification's limit of 0.6 ns holds, and sign-off's clocks check
passed with 0.333 ns. The earliest register in func hangs on
clkbalance_100, which the slew step sized up after the ECO's balancing, so
its branch lost about 0.1 ns that nothing made up. Before that step the
earliest was u_correlator.later2[31] at 3.218 ns (0.2848 ns in func). In
capture the latest registers are the APB bridge's, which take core_clk
through their own multiplexer and whose tree the flow balances only against
shift_clk0 in shift, so capture stays over the target either way.

Trial f1 copied the development run's database before the ECO and ran the
ECO with the slew step ahead of the balancing (11:33 to 12:15 UTC). The
balancing then made up the branch, and func came back to 0.2849 ns, but
capture read 0.3432 ns (u_correlator.later2[31] at 3.218 ns against
u_apb_bridge.prdata[16] at 3.562 ns), so the change was not kept. The ECO's
own view after its balancing puts every register between 3.351 and
3.471 ns, against 3.218 to 3.503 ns in ``skew.tcl`` on the routed result.

Where the ECO's view and skew.tcl part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``skew.tcl`` in func mode was run on the development run's databases
(variant base, 2026-12-26, 14:47 to 14:51 UTC), with its own extraction and
with the ECO's slow-corner SPEF of the same database::

    5_2_eco1.odb, own extraction          0.3045 ns  3.200 to 3.505 ns
    5_2_eco1.odb, 5_2_eco1_slow.spef      0.3119 ns  3.299 to 3.611 ns
    6_final.odb,  5_2_route_slow.spef     0.3114 ns  3.298 to 3.610 ns

The two extractions put every arrival about 0.1 ns apart but give the same
spread, so the gap is not the extraction. It opens within the first ECO
round: the balancing reads 0.120 ns, and the same round's routed result,
extracted, reads 0.312 ns. ``clock_rebalance.tcl`` times the chains that it
inserts without wires, since they are routed only later in the round, and
the net ahead of each chain loses its extracted wire at the same time, so
the balancing does not see the wire delay of its own 419 cells.

Trial f2: balancing again in the second round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ECO_CLOCK_BALANCE_ROUNDS`` (flow/config.mk, 1 by default, as in release
1.6) at 2 makes the ECO balance again in its second round, on the
extraction of the first round's routed chains, and adds a third round that
repairs what the second round's chains break once they are routed. Trial
f2 copied the development run's database before the ECO and ran::

    make gds VARIANT=f2 JOBS=4 ECO_CLOCK_BALANCE_ROUNDS=2    (14:51 to 15:58 UTC)

The first round's log equals the development run's line for line. The
second round read 3.299 to 3.611 ns (0.312 ns), inserted 381 more cells and
read 3.466 to 3.614 ns after them; routed, it left hold at +0.057 ns, which
the third round repaired to +0.076 ns. ``make -k checks VARIANT=f2`` and
``signoff run signoff/moco.toml -D variant=f2 -j 4 --out build/signoff/f2``
(16:01 to 16:25 UTC) gave:

=============================== ================ ================
figure                          release 1.6      trial f2
=============================== ================ ================
skew.tcl, func                  0.3040 ns, FAIL  0.1910 ns, pass
skew.tcl, capture               0.3625 ns, FAIL  0.3084 ns, FAIL
skew.tcl, shift (worst clock)   pass             0.1904 ns, pass
sign-off clock skew             0.333 ns         0.269 ns
sign-off setup / hold           +0.355 / +0.076  +0.322 / +0.072
power / clock network           33.77 / 7.34 mW  34.22 / 7.78 mW
utilization                     50.47%           50.59%
hold buffers                    2.17%            2.22%
sign-off verdict                SIGNOFF PASS     SIGNOFF PASS
=============================== ================ ================

The release 1.6 column is its release run (run record *Release 1.6*). The
sign-off run of f2 passed 30 checks, the release run's 29 and the lock
check, which the release clone finds not applicable; the record check
passed 19 of 19. Every other own check passed on f2. Capture still fails: its earliest register is
u_tracker.u_cordic.iteration[0] at 3.399 ns and its latest the APB bridge's
state_q[0] at 3.707 ns. In capture core_clk reaches the output of
u_apb_clock_mux at 1.427 ns and those of the four group multiplexers at
1.291 to 1.400 ns, and the second round's shift_clk0 pass delayed ten
branches of the APB tree further, to match group 0 in shift. Below the
multiplexers one tree serves both modes, so a delay that the APB tree needs
in shift lands in capture as well; balancing both would need the shift
path delayed ahead of the APB multiplexer's shift input, which was not
tried. Since capture still misses the target and the clock network takes
0.44 mW more, f2 is not made a release, and the setting stays at 1.

Trials a1 and a2: the APB tree balanced in capture as well
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CLOCK_BALANCE_APB_CAPTURE`` (flow/config.mk) at 1 makes the tree stage
and the ECO balance the APB tree in the mode that needs the smaller delay,
and then delay the other mode's input of u_apb_clock_mux, with the chain
placed at the multiplexer (``balance_apb`` in
``flow/scripts/clock_balance_lib.tcl``). The A1 input of the mode
multiplexer takes core_clk in capture alone, and the A1 input of the shift
multiplexer takes shift_clk0 in shift alone, so a chain there moves one mode
and leaves the tree and the other mode where they are.

A development run of commit c93fc4c, with the setting at 0 as in release
1.6 (``make gds VARIANT=base JOBS=4``, 2026-12-26, 18:58 to 20:38 UTC),
repeated release 1.6's figures where they were read: its ECO's first round
logged the same balancing (0.432 to 0.120 ns, 419 cells), and ``skew.tcl``
read 0.3040 ns in func and 0.3625 ns in capture at the same registers as
the release run. Trials a1 and a2 copied its placed database and ran from
the tree stage (19:11 to 20:39 UTC for a2, to 20:57 for a1)::

    make gds VARIANT=a2 JOBS=4 CLOCK_BALANCE_APB_CAPTURE=1
    make gds VARIANT=a1 JOBS=4 CLOCK_BALANCE_APB_CAPTURE=1 ECO_CLOCK_BALANCE_ROUNDS=2

The tree stage, the same in both, found the APB tree's latest register at
2.087 ns in core_clk against the groups' 3.445 ns, and at 1.666 ns in
shift_clk0 against group 0's 3.114 ns. It balanced the tree in capture, to
3.392 ns; shift_clk0 then read 2.972 ns, within the stage's tolerance of
0.15 ns, so the shift input took no chain. On the extraction of the routed
tree the ECO's first round found the APB tree at 3.349 against 3.458 ns in
core_clk and at 2.880 against 3.172 ns in shift_clk0; it delayed the tree
in capture (latest 3.478 ns) and put one cell ahead of the shift
multiplexer's A1 (0.163 ns asked), after which shift_clk0 read 3.123 ns.

``make -k checks VARIANT=a2`` (20:41 to 21:00 UTC) passed every own check.
``signoff run signoff/moco.toml -D variant=a2 --record -j 4 --out
build/signoff/a2`` (20:41 to 20:59 UTC) gave SIGNOFF PASS with 29 checks
passed and wrote its figures to ``runs/signoff.csv``. a1 had ``skew.tcl``
and ``signoff run ... -D variant=a1 -j 4`` (SIGNOFF PASS, 30 passed, the
record against a2's figures included), but not ``make checks``:

=============================== ================ ================ ================
figure                          release 1.6      a2               a1
=============================== ================ ================ ================
skew.tcl, func                  0.3040 ns, FAIL  0.2631 ns, pass  0.2005 ns, pass
skew.tcl, capture               0.3625 ns, FAIL  0.2631 ns, pass  0.2006 ns, pass
skew.tcl, shift (worst group)   0.2113 ns, pass  0.1976 ns, pass  0.2090 ns, pass
sign-off clock skew             0.333 ns         0.257 ns         0.232 ns
sign-off setup, slow corner     +0.355 ns        +0.479 ns        +0.372 ns
sign-off hold, fast corner      +0.076 ns        +0.071 ns        +0.069 ns
power / clock network           33.77 / 7.34 mW  33.76 / 7.34 mW  34.24 / 7.81 mW
standard-cell area              665,776 um2      665,725 um2      669,505 um2
=============================== ================ ================ ================

The release 1.6 column is its release run, but for the shift line, which
is the development run of commit c93fc4c (equal to release 1.6 in func and
capture). In capture the APB registers are no longer the latest: a2's
latest register in both func and capture is
u_readout.g_entry[3].entry_data[59] at 3.476 ns, its earliest
u_mbist.bist_wdata[65] at 3.213 ns. a2's worst hold, +0.071 ns, is in
capture, from u_regs.ack_rdata[27] to u_apb_bridge.prdata[27], where the
APB registers now take core_clk earlier than before; the other modes read
+0.075 ns. a1, which also balances in the ECO's second round, reaches
0.200 ns but takes 0.48 mW more and leaves setup and hold lower, so a2 is
the one kept: ``CLOCK_BALANCE_APB_CAPTURE`` is 1 from commit 61730b0 on,
with ``ECO_CLOCK_BALANCE_ROUNDS`` at 1, and its figures are release 1.7's
development run (run record *Release 1.7*).
