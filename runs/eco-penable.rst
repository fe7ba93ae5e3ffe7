PENABLE in metal alone
======================

Release 1.4 changes the APB bridge and nothing else in the RTL, and makes the
change on release 1.3's base layers with spare cells and wires. This record
gives the finding, the change, the bench cases that show it, the patch and
its trial runs, and the sign-off of the changed database.

The finding
-----------

The hand-off review of release 1.3 found that ``moco_apb_bridge`` never read
``apb_penable``. It opened a request on PSEL in its idle state and followed the
access phase by its own state, and the configuration allowed the unread input
by name. Two cases went wrong:

- A setup phase longer than the bridge's turnaround. PREADY rose while
  PENABLE was low, the bridge went back to idle, saw PSEL and opened the same
  access again, so a write landed twice.
- A master reset during an access, with apb_rst_n not asserted. PSEL fell
  while the bridge waited for the core, the master started a new transfer, and
  the bridge raised PREADY in the new transfer's access phase with the old
  access's answer.

The change
----------

The bridge has one new register, ``other_q``: the master's transfer is not the
access in service. It is set by a setup phase that the idle bridge cannot take
yet (the previous acknowledge has not fallen), by PSEL falling while an access
is in service, and by reset. Taking a request clears it.

============ =================================================================
signal       RTL of release 1.4
============ =================================================================
``start``    idle, PSEL, no acknowledge, and PENABLE low or ``other_q``
``finish``   WAIT, acknowledge, PSEL, PENABLE and not ``other_q``: PREADY next
``drop``     WAIT, acknowledge and ``other_q``: back to idle without PREADY
``req``      set by ``start``, cleared by ``finish`` or ``drop``
============ =================================================================

The first version reset ``other_q`` to 0. The bench's existing runs
``reset_apb`` and ``reset_min`` then hung: a transfer that starts in the first
apb_clk cycle after apb_rst_n rises has its setup phase while the bridge is
still held by its reset synchronizer, and an access phase alone opened nothing.
Reset now sets ``other_q``, so the bridge takes a transfer that is already under
way, as release 1.3 did.

Bench
-----

The bench gained a run, ``+test=apb_phases``, and a protocol check in every
run: PREADY may be high only while PSEL and PENABLE are both high. The run has
six parts, which ``+part=NAME`` selects one at a time (doc/verification.rst):

============== ===============================================================================
part           case
============== ===============================================================================
long_setup     writes and reads of LOCK_TOL with setup phases of 2 to 14 apb_clk cycles
single_landing a write of STATUS (TAG_ERROR clear) with a 40-cycle setup phase, and a tag error
               raised 16 cycles into it, which must still read back
abandon        a read of ID and a write of LOCK_TOL abandoned with core_clk stopped, each
               followed by another transfer that must get its own answer
abandon_sweep  reads and writes abandoned after 0 to 7 access cycles with PSEL low for 1 to 3
               cycles, each followed by a read of THRESHOLD and a read-back of LOCK_TOL
back_to_back   14 transfers to different registers with PSEL high between them
no_setup       PSEL and PENABLE raised together after a finished transfer and held 30 cycles
               (no PREADY, LOCK_TOL unchanged), then proper transfers of normal length
============== ===============================================================================

Built with release 1.3's bridge (``git show 1b48480:rtl/moco_apb_bridge.sv``
in place of the changed one, Verilator 5.046, 2026-12-25 09:52 and 10:13 UTC)
and run part by part with ``+verilator+seed+1 +test=apb_phases +part=NAME``::

    long_setup      [1431.5 ns] FAIL PREADY high with PSEL 1 and PENABLE 0
                    [1571.5 ns] FAIL APB read of 010 with a setup phase of 6 cycles took 13 apb_clk cycles, not 5 to 8
    single_landing  [1331.5 ns] FAIL TAG_ERROR raised in the setup phase of its clear was cleared, the write landed more than once
    abandon         [711.5 ns] FAIL read of THRESHOLD after an abandoned read of ID read 4d4f4301, expected 89abcdef
                    [1191.5 ns] FAIL register 010 reads 00002222, expected 00003333 (mask ffffffff)
    abandon_sweep   [411.5 ns] FAIL read of THRESHOLD after a read of ID abandoned after 0 access cycles gave 4d4f4301
    no_setup        [371.5 ns] FAIL write of LOCK_TOL with no setup phase got PREADY
    back_to_back    BENCH PASS

The back-to-back part passes on release 1.3, as it should: it guards the new
bridge's path that opens a request in the access phase of a transfer whose
setup phase came before the previous acknowledge fell. Every other run of the
bench, the new protocol check included, passes with release 1.3's bridge.

With ``other_q`` reset to 0, ``signoff run signoff/moco.toml --only
lock,design,bench`` (09:48 UTC) failed ``reset_apb`` and ``reset_min`` ("APB
read of 010 got no PREADY in 200 cycles"), as *The change* describes. With the
final RTL the same run passed 17 of 17 items with 12 runs (10:45 UTC), and
``apb_phases``, ``reset_apb`` and ``reset_min`` passed with 17 more seeds each.
Normal accesses took 5 to 7 apb_clk cycles in ``apb_phases`` and 5 to 8 in
``apb``; the access after an abandoned one took 10 at most.

The seeds found a race in the bench itself: ``reset_min`` failed with seeds
2, 3, 5 and 23 ("in_ready high during core reset") on release 1.3's RTL and
bench as well. The core reset sweep could assert the reset exactly on a
core_clk falling edge, where the port check ran in the same time step before
the asynchronous clear reached in_ready. The sweep now moves a draw of 0.49 to
0.51 of the period to 0.52.

``tests/apb/mutants.sh`` (``make apb-mutants``) applies seven mutants of the
new qualification, listed in ``tests/apb/mutants.txt``, and the bench killed
all seven (10:51 to 11:04 UTC)::

    KILLED penable_finish        long_setup     PREADY high with PSEL 1 and PENABLE 0
    KILLED abandoned_answer      abandon        read of THRESHOLD after an abandoned read of ID read 4d4f4301
    KILLED no_drop               abandon        APB read of 008 got no PREADY in 200 cycles
    KILLED penable_start         no_setup       write of LOCK_TOL with no setup phase got PREADY
    KILLED abandon_unmarked      abandon        read of THRESHOLD after an abandoned read of ID read 4d4f4301
    KILLED early_setup_unmarked  back_to_back   APB write of 010 got no PREADY in 200 cycles
    KILLED other_reset_low       reset_apb      APB read of 010 got no PREADY in 200 cycles

The script was seen to fail on a list whose mutant text is not in the RTL
("found 0 times ... not once", exit 1 before any build) and on a list that
gives ``penable_finish`` only the no_setup part ("SURVIVED penable_finish",
exit 1).

``signoff run signoff/moco.toml --only coverage,mutants`` gave 99.698% of
lines and 99.143% of branches (release 1.3: 99.696% and 99.130%), and 29 of
30 and 19 of 20 drawn mutants caught, as in release 1.3, with the same two
survivors. Four drawn mutants fell in the bridge, and ``apb_phases`` caught
each of them.

The base rebuilt
----------------

``flow/base/rtl`` holds release 1.3's RTL as committed files (``git archive
1b48480 rtl``). ``make -f flow/eco/eco.mk eco-base`` builds the whole flow from
it as variant base13, at release 1.3's 8 threads, with ``RTL_DIR`` pointing
the synthesis there. A build in the working checkout (09:33 to 10:42 UTC)
gave these database checksums, against release 1.3's flow log:

=================== ============ ============ ==========================
stage               release 1.3  base13       equal
=================== ============ ============ ==========================
1_synth             744db1d7     744db1d7     yes
2_4_floorplan_pdn   0932f48a     0932f48a     yes
3_3_place_gp        aa58fd97     aa58fd97     yes
3_5_place_dp        77a53bc9     77a53bc9     yes
4_1_cts             ca1270cb     ca1270cb     yes
5_1_grt             6e068678     b0a8e11d     no, see below
5_2_route           38af7300     38af7300     yes
6_1_fill            621b709b     621b709b     yes
=================== ============ ============ ==========================

The final database, DEF and netlist are byte for byte release 1.3's (MD5
2222b13d, b30ca128 and 530fd6d8), and its GDS equals release 1.3's on every
one of its 35 layers (``flow/eco/mask_diff.py``: "0 of 35 layers differ"; the
files differ only in their time stamps). The global route's database is the
one stage that differs. Its log equals release 1.3's line for line but for
paths and run times, its DEF written out again is byte-equal, and its
instances, connections and 347,944 route guides are equal (a scratch
comparison through OpenROAD's Python); the next stage, which reads it, gives
release 1.3's checksum again. What differs in the file was not found.

Deriving the patch
------------------

``flow/eco/derive_patch.py`` derives the patch from the two RTL versions and the
base's final netlist (``make -f flow/eco/eco.mk eco-patch``). It writes
``flow/eco/penable_patch.json``, which is committed, and the step fails if the
derived file differs from the committed one. It works on functions, not on
names alone:

1. Both versions of ``moco_apb_bridge`` are synthesized alone by Yosys to simple
   gates, with the same FSM encoding as the full synthesis (state_q one-hot,
   five bits).
2. Every register of the unit in the base netlist (87) is matched by name to
   the base RTL's, and its next state, read from the kit's Liberty functions,
   must equal the RTL's. A register that resets to 1 sits on a reset-to-0 cell
   that holds its inverse, as synthesis maps it. The unit's inputs are mapped
   through the instance's connections in ``rtl/moco.sv``.
3. The changed RTL's registers and named signals (``start``, ``finish``) are
   compared with the base's. A changed signal is found on the base net that
   carries it, and a changed register at its data pin. Each change is put at
   one input of the gate that drives that net or pin where that needs no more
   logic than a new drive or a new data pin would, so the old gate stays in the
   path and the new logic sits beside it.
4. The logic of each change is minimized on its care set, written as a small
   module and mapped by Yosys and ABC to the spare clusters' cell types. The
   mapping that fits the fewest clusters is kept, trying every choice of up to
   three cell types to leave out.
5. Each gate takes the free spare nearest the base pins and other gates it
   joins. A cell can stand in for another with an input on its cluster's tie
   net or two inputs joined (a nand2 as an inverter, an a22oi as an a21oi).
   Gates that read the base take the two nearest clusters first; a gate
   farther away takes a base net through a spare buffer near it. An input port
   is read through a spare buffer of its own. A new register takes a spare
   register, with the clock, reset and scan enable of the unit's register
   nearest it, and goes into that register's scan chain after it.
6. The patched base is checked against the changed RTL at every register,
   new ones included, and no net that the patch touches may drive more than 8
   loads.

``tests/eco/derive_patch.sh`` (``make -f flow/eco/eco.mk eco-test``) runs the
derivation on bad inputs and on the good ones. A base whose start gate reads
the acknowledge in place of its inverse stops at step 2 ("the base netlist's
next state of req differs from the base's RTL"). A changed RTL that ties
PREADY low, which drops a register, stops at step 3 ("the changed RTL drops
registers ['pready'], which a metal-only change cannot remove"). The good
inputs give the committed patch.

The patch
---------

The derivation on release 1.3's netlist (the same ``6_final.v`` for closing
run 7 and for the rebuilt base) finds two changed signals and three changed
registers, and puts each change at one input of a base gate:

=============== ============== ==================== ================================================
change          base pin       old net              new net, as the RTL asks
=============== ============== ==================== ================================================
start           ``_36685_/A``  ``_32085_`` (idle)   idle and not (PENABLE and not other_q)
finish          ``_43086_/A``  state_q[4] (WAIT)    WAIT and PSEL and PENABLE and not other_q
req             ``_71890_/A1`` req                  req and not (WAIT, acknowledge and other_q)
state_q[0]      ``_36689_/A2`` ``_32085_``          idle or drop (back to idle)
state_q[4]      ``_73380_/A1`` ``_32087_``          stay in WAIT unless finish or drop
other_q         new register   none                 as the RTL, on a spare register
=============== ============== ==================== ================================================

The logic maps to 22 gates, and the two input ports that it reads take a spare
buffer each. No mapping fits the two nearest clusters, c18 and c05 (165.7 and
227.1 um from the bridge's control registers), so three gates whose inputs
all come from other gates of the patch sit in c19 (457.9 um away). The
register is c18's. It takes the clock leaf ``clknet_4_4_0_apb_clock``, the
reset ``apb_reset_n`` and the scan enable of the bridge register nearest it,
and joins scan chain 0 after it, which makes chain 0 539 registers long (all
eight chains 539 or 540). The table lists each spare with its cluster, the
cell it serves as, and the largest distance from it to the nearest pin of
each net that it joins::

    ======= =============== ========= ========= ===== =====================================================================================================================
    cluster spare           serves as cell      um    pins                                                                                                                 
    ======= =============== ========= ========= ===== =====================================================================================================================
    c05     spare_c05_aoi0  a21oi_1   a21oi_1   236.6 A1 eco_patch_n0, A2 _00123_, B1 eco_patch_n4, Y eco_patch_n13
    c05     spare_c05_aoi1  a22oi_1   a22oi_1   224.5 A1 eco_patch_n12, A2 eco_patch_n13, B1 eco_patch_n14, B2 eco_patch_n5, Y eco_patch_n15
    c05     spare_c05_buf0  buf_2     buf_2     289.6 A apb_psel, X eco_apb_psel_buffered
    c05     spare_c05_inv0  inv_1     inv_1     226.5 A _00123_, Y eco_patch_n5
    c05     spare_c05_inv1  inv_1     inv_1     221.3 A eco_other_q_inverse, Y eco_patch_n0
    c05     spare_c05_nand0 nand2_1   nand2_1   226.9 A eco_apb_penable_buffered, B eco_apb_psel_buffered, Y eco_patch_n9
    c05     spare_c05_nand1 inv_1     nand2_1   9.1   A eco_apb_psel_buffered, B eco_apb_psel_buffered, Y eco_patch_n4
    c05     spare_c05_nor0  nor2_1    nor2_1    233.2 A eco_patch_n2, B eco_patch_n7, Y eco_req_A1
    c05     spare_c05_oai0  nor2_1    o21ai_1   214.1 A1 eco_patch_n9, A2 eco_patch_n10, B1 spare_c05_hi1_net, Y eco_finish_A
    c05     spare_c05_xnor0 inv_1     xnor2_1   225.5 A eco_patch_n8, B spare_c05_lo1_net, Y eco_state_q_0_A2
    c18     spare_c18_aoi0  a21oi_1   a21oi_1   175.8 A1 eco_other_q_inverse, A2 eco_patch_n9, B1 _32087_, Y eco_patch_n11
    c18     spare_c18_aoi1  a21oi_1   a22oi_1   11.9  A1 eco_other_q_inverse, A2 eco_apb_penable_buffered, B1 eco_patch_n1, B2 spare_c18_hi0_net, Y eco_start_A
    c18     spare_c18_buf0  buf_2     buf_2     230.1 A apb_penable, X eco_apb_penable_buffered
    c18     spare_c18_dff0  sdfrbpq_1 sdfrbpq_1 306.2 CLK clknet_4_4_0_apb_clock, D eco_other_q_next, Q eco_other_q_inverse, RESET_B apb_reset_n, SCD net4508, SCE net16148
    c18     spare_c18_inv0  inv_1     inv_1     128.4 A req, Y eco_patch_n2
    c18     spare_c18_inv1  inv_1     inv_1     18.2  A _32085_, Y eco_patch_n1
    c18     spare_c18_nand0 nand2_1   nand2_1   166.3 A u_apb_bridge.ack_sync, B u_apb_bridge.state_q[4], Y eco_patch_n6
    c18     spare_c18_nand1 nand2_1   nand2_1   2.4   A eco_other_q_inverse, B u_apb_bridge.state_q[4], Y eco_patch_n10
    c18     spare_c18_nand2 nand2_1   nand3_1   5.7   A u_apb_bridge.ack_sync, B eco_patch_n5, C spare_c18_hi1_net, Y eco_patch_n12
    c18     spare_c18_nor0  nor2_1    nor2_1    4.8   A eco_other_q_inverse, B eco_patch_n6, Y eco_patch_n7
    c18     spare_c18_oai0  nor2_1    o21ai_1   184.1 A1 _32085_, A2 eco_patch_n7, B1 spare_c18_hi1_net, Y eco_patch_n8
    c18     spare_c18_xnor0 inv_1     xnor2_1   305.3 A eco_apb_penable_buffered, B spare_c18_lo1_net, Y eco_patch_n3
    c19     spare_c19_aoi0  a21oi_1   a21oi_1   516.4 A1 eco_patch_n3, A2 eco_apb_psel_buffered, B1 eco_patch_n0, Y eco_patch_n14
    c19     spare_c19_inv0  inv_1     inv_1     275.5 A eco_patch_n11, Y eco_state_q_4_A1
    c19     spare_c19_inv1  inv_1     inv_1     497.2 A eco_patch_n15, Y eco_other_q_next
    ======= =============== ========= ========= ===== =====================================================================================================================

``doc/eco_penable.png`` shows the west end of the block, x 0 to 560 um and y
260 to 620 um, with the wires of the patch's own nets in black: the bridge's
control logic near x = 60 um, c05 and c18 at x = 149 um below and above it,
and c19 at x = 441 um (``flow/scripts/picture.py`` with ``-rd window=...
-rd nets=...`` on run 6's DEF, which equals the release's byte for byte).

``eco_other_q_inverse`` is the register's output: the spare resets to 0, so it
holds the inverse of ``other_q``, which resets to 1. 588 of the 612 spares
remain free.

Trial runs
----------

Each trial applied the patch of the time to a copy of closing run 7's final
database (variant c7, whose ``6_final.odb`` has the same MD5 as release 1.3's)
as variant p1, with ``make -f flow/eco/eco.mk ECO_BASE=c7 ECO_VARIANT=p1
eco-apply eco-final`` at 4 threads, and then ran ``signoff run
signoff/moco.toml --only timing -D variant=p1 -D base=c7``. They ran on
2026-12-25 between 09:45 and 11:05 UTC. Each row gives what stopped the
trial and what the next one changed.

=== ============================= ============================================== =============================================
run patch                         result                                         change for the next run
=== ============================= ============================================== =============================================
1   20 gates, 1 register; one     antenna: Metal3 cumulative ratio 246.7         a gate beyond the two nearest clusters takes
    gate in a third cluster       against 200 at ``spare_c19_nand2/B`` on        a base net through a spare buffer near them
                                  ``u_apb_bridge.state_q[4]``, 300 um away
2   21 gates                      electrical: ``apb_penable`` meets logic with   each input port read through a spare buffer;
                                  no buffer; fanout 9 on the reset net that      the new register's clock, reset and scan
                                  the new register joined; capture hold          enable nets must take a load; ``other_q``
                                  -0.035 ns (``apb_penable`` to pready)          resets to 1 (bench)
3   22 gates and a port buffer    capture setup -1.496 ns: ``apb_psel``          a change goes to one input of the gate that
                                  through three spare gates, the old finish      drives a data pin, beside the old logic
                                  tree and back to req's data pin
4   20 gates                      capture setup +0.112 ns, capture hold          start and finish changed at an input of
                                  +0.009 ns (``apb_penable`` to the new          their driving gates too, not by new drives
                                  register)                                      of their nets
5   22 gates and a port buffer    capture setup -0.325 ns: ``apb_psel``          input ports read at the port through a spare
                                  through its hold delay and its loaded input    buffer of the patch's own
                                  buffer (1.1 ns) into two spare gates
6   22 gates, 2 port buffers,     every mode and corner as release 1.3           none
    1 register                    (setup +0.257 ns, hold +0.059 ns)
=== ============================= ============================================== =============================================

Run 1 stopped twice before the result above on a fault of the ECO stage's own
check of the loaded wires, which first compared two lists as text and then
left out the nets with a single pin; the tie net of a fully used cluster keeps
its pin stub. Both were fixed in ``flow/eco/patch_eco.tcl`` before run 1's
result. The sign-off timing of run 2 was the first to read the changed
``other_q`` reset, which the bench had asked for (see Bench).

Sign-off of the changed database
--------------------------------

Run 6's database, with its netlist resynthesized from the changed RTL as the
reference of the equivalence check, was signed off in full::

    signoff run signoff/moco.toml -j 8 -D variant=p1 -D base=c7 --record --out build/signoff/p1
    (2026-12-25, 11:18 to 11:34 UTC)

    PASS  frozen       2 of 2 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  rtl          6 of 6 items passed, 830 s
    PASS  gatesim      24 of 24 items passed, 643 s
    PASS  slack        75 of 75 items passed, 384 s
    PASS  drc          3 of 3 items passed, 954 s
    PASS  lvs          10 of 10 items passed, 785 s
    SIGNOFF PASS moco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check held the base layers and the placement to closing run 7's
database, which equals release 1.3's, with nothing excepted: cells added,
removed, resized and moved 0, nets rerouted 48. The equivalence check paired
the spare register with ``u_apb_bridge.other_q`` of the resynthesized netlist
by itself. An earlier equivalence run had failed on 84 registers because the
reference netlist had been synthesized before ``other_q``'s reset changed; the
resynthesis fixed it.

================================ ============= =============
figure                           release 1.3   changed (p1)
================================ ============= =============
setup, worst of all modes         +0.256951 ns  +0.256952 ns
hold, func and bist, fast         +0.059764 ns  +0.059747 ns
hold, capture, fast               +0.059172 ns  +0.059155 ns
shift setup, slow                 +1.922771 ns  +1.921002 ns
clock skew (sign-off)             0.4224 ns     0.4223 ns
power                             43.880 mW     43.885 mW
static IR drop                    0.368%        0.368%
wire length                       2,835,141 um  2,843,768 um
logic cells, synthesized          32,622        32,770
registers                         4,317         4,318
================================ ============= =============

The worst hold path moved by 17 fs (0.000017 ns), which shows at the sixth
decimal. The rerouted nets of the change include a clock leaf, the bridge's
reset and one scan enable net, and their new wires couple to their
neighbours. At the three decimals that the specification's figures give,
setup stays at +0.257 ns, hold at +0.060 ns in func and bist and +0.059 ns
in capture, and shift hold at +0.065 ns at a register.

The own checks passed on the same database (``make -k checks
VARIANT=p1``, 11:05 to 11:32 UTC): utilization 52.156%, hold buffers 2.32%,
core_clk skew 0.415 ns at the registers and 0.282 ns at the macros, the
shift groups 0.179 to 0.253 ns, the write bus, the memory test, and the scan
test with spare_c18_dff0 on chain 0 ("chains: spare register spare_c18_dff0
is taken by a metal change and joins the chains", 4,314 registers in 8
chains of 539 and 540, every register captured). Skew, hold buffers and
utilization are those of release 1.3, since no cell moved and the clock tree
kept its cells. ``make -j 4 handoff VARIANT=p1`` built every view and read
it back; the spare list marks the 25 taken spares and measures the reach of
the 588 free ones.

Changed masks
-------------

``flow/eco/mask_diff.py`` compares two GDS files cell by cell and layer by
layer, the top cell's shapes and its placements of via cells included. On
closing run 7's GDS against run 6's it found 9 of 35 layers changed::

    mask_diff: changed 8/0 Metal1.drawing: cell moco: 13 placements of VIA_Via1_XY differ; 47 of VIA_Via1_YY
    mask_diff: changed 10/0 Metal2.drawing: cell moco: 408 shapes differ
    mask_diff: changed 19/0 Via1.drawing
    mask_diff: changed 29/0 Via2.drawing: cell moco: 237 placements of VIA_Via2_YX differ
    mask_diff: changed 30/0 Metal3.drawing: cell moco: 238 shapes differ
    mask_diff: changed 49/0 Via3.drawing: cell moco: 46 placements of VIA_Via3_XY differ
    mask_diff: changed 50/0 Metal4.drawing: cell moco: 39 shapes differ
    mask_diff: changed 66/0 Via4.drawing: cell moco: 19 placements of VIA_Via4_YX differ
    mask_diff: changed 67/0 Metal5.drawing: cell moco: 10 shapes differ
    mask_diff: 9 of 35 layers differ

Metal1 changes only by the Metal1 pads of added and removed Via1 cuts; the
block has no Metal1 wire. The comparison was seen to give 0 of 35 on two
equal layouts (the rebuilt base against release 1.3) and to fail on a missing
file ("Unable to open file", exit 1).
