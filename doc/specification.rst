Ilhabela-MOCO specification
===========================

Ilhabela-MOCO is the motion compensator of a TDM MIMO scanning radar. The radar
transmits on three antennas in turn, one per switching slot, and receives on
four, which gives 12 virtual channels. Platform motion between slots appears as
a phase step between them. The block stores one TDM cycle of range bins for all
12 channels, measures the step on the two element pairs that the slots share,
tracks it from cycle to cycle with a second-order loop, and streams the stored
cycle out again, rotated by each slot's correction phase, to the angle FFT.

The block is one flat level, ``moco``, in IHP SG13G2 at 120 MHz. It holds 12
single-port SRAM macros (RM_IHPSG13_1P_512x32_c2_bm_bist) and about 32,000
standard cells. The ports and registers are given in the interface
specification. This page gives the function, the arithmetic to the bit, the
schedule, the clocks and modes, the units and the floorplan.

Data format
-----------

A beat carries one range bin of one slot for the four receive channels. Receive
channel ``r`` lies in ``data[32r+31:32r]``, with I in the lower and Q in the
upper 16 bits. Virtual channel ``v`` is ``4 x slot + r``. Samples, coefficients
and sums are two's complement. Phases are 16-bit binary angles, in which a full
turn is 2^16 and 0x8000 is half a turn. ``wrap16(x)`` is ``x`` reduced to a
signed 16-bit value, and ``>>>`` is an arithmetic shift right (floor).

A TDM cycle is 768 beats in the order slot 0, 1, 2 and, inside a slot, bin 0
to 255. Its last beat (slot 2, bin 255) carries ``last``.

Parameter
---------

``LANES`` sets the number of rotator lanes (1 or 2). A lane rotates one complex
sample each cycle. The schedule period is ``P = 4 / LANES`` cycles, and the
block takes one beat in and gives one beat out every ``P`` cycles at most.
For the output this is a rate, not a spacing. After out_ready has been low,
out_valid can give up to 6 beats in consecutive cycles with two lanes and 4
with one.
LANES is set from the first synthesis of the whole design, and the run that set
it is recorded in ``runs/``.

Function
--------

Snapshot writer
~~~~~~~~~~~~~~~

The writer takes beats from the input link and writes each into the four banks
of its slot at address ``{half, bin}``. It addresses the banks from its own
position counter (cycle, slot, bin) and checks every beat's tags against that
position. ``half`` is the writer's count of completed TDM cycles modulo 2.

After a core reset or the end of a memory test the writer is *hunting*. It
accepts beats and discards them until one carries slot 0, bin 0 and
``last = 0``, which starts a cycle. A beat whose slot, bin or ``last`` differs
from the expected position (slot 3, a skipped or repeated bin, ``in_last`` on
any beat but slot 2 bin 255, or ``in_last`` low on that beat) is a tag error.
On a tag error the writer discards the beat, abandons the cycle (no output, no
loop update, the half is not advanced), sets the sticky ``TAG_ERROR`` flag and
returns to hunting. A beat with slot 0, bin 0 that ends hunting is stored as the
first beat of the new cycle, in the same half as the abandoned one. Beats
discarded while hunting set no flag and count as no abandoned cycle. After a
completed cycle the writer expects slot 0, bin 0 of the next one, so any other
beat there is a tag error. A tag-error beat is never stored, even when it
carries slot 0, bin 0.

``in_ready`` is a register output. It is high only in the cycle of each period
in which the writer may accept (schedule phase 0). At that phase it is high
whenever none of the following holds, whether or not in_valid is high:

- the writer's next position is slot ``s`` of half ``h`` and the readout has not
  yet issued every read of slot ``s`` of the cycle that last used half ``h``,
- the next position is the last beat of a cycle and the readout of the previous
  cycle has more than ``96 / P`` beats left to issue (48 with two lanes, 24
  with one),
- the core is in reset, or the memory test is entered or running.

While hunting the next position is slot 0, bin 0 of the current half, so both
rules are applied as for a first beat. At full rate with the sink ready neither
rule stalls the input.

Bank schedule
~~~~~~~~~~~~~

A free-running schedule counter counts ``0 .. P-1``. Requests are issued by
phase and reach the macro one cycle later through the collar register:

============================== ============== ===================
access                         request phase  macro phase
============================== ============== ===================
writer write (4 banks)         1              2 mod P
correlator read-back (1 bank)  1              2 mod P
readout read (4 banks)         0              1
============================== ============== ===================

The correlator's read-back goes to bank ``4 (s - 1) + 3`` while the writer
writes the four banks of slot ``s``, so no bank sees more than one access in a
cycle. The read data of a request in cycle ``t`` is in the bank's read register
in cycle ``t + 3`` and in the consumer's transport register in cycle ``t + 4``.

Pair correlator
~~~~~~~~~~~~~~~

For each beat of slot ``s`` = 1 or 2 the later element is ``b = x[s, rx 0]``
and the earlier one ``a = x[s - 1, rx 3]`` at the same bin, read back from its
bank. Pair 1 is formed in slot 1 and pair 2 in slot 2. A bin is counted when
``WIN_LO <= bin <= WIN_HI`` and ``bI^2 + bQ^2 >= THRESHOLD``, the magnitude
taken as a 32-bit unsigned number. A counted bin adds
``conj(a) x b``:

- ``re = aI bI + aQ bQ`` and ``im = aI bQ - aQ bI``, 33 bits each,
- sums ``S = (Sre, Sim)`` of 41 bits and a count ``n`` of 9 bits, cleared at
  the first beat of each cycle and on a tag error.

A pair is *measured* when ``n > 0`` and ``S`` is not zero.

Phase tracker
~~~~~~~~~~~~~

Normalization. For a pair sum ``(Sre, Sim)`` the tracker takes the smallest
``k`` in 0 to 23 for which ``Sre >>> k`` and ``Sim >>> k`` both lie in
``[-2^17, 2^17 - 1]``, and sets ``x = Sre >>> k``, ``y = Sim >>> k``.

Arctangent (vectoring CORDIC, 16 iterations). The internal ``x`` and ``y`` are
20-bit signed and ``z`` is a 16-bit angle.

1. If ``x < 0``: ``x = -x``, ``y = -y``, ``z = 0x8000``, else ``z = 0``.
2. For ``i = 0 .. 15``: if ``y >= 0``, ``x, y, z = x + (y >>> i), y - (x >>> i),
   z + T[i]``, else ``x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]``.
3. The angle is ``e = z`` modulo 2^16.

``T[i] = round(atan(2^-i) x 2^16 / (2 pi))`` is
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

Loop. The state is the prediction ``p`` and the rate ``r`` (16-bit angles, zero
after reset and after a memory test). With ``e1`` and ``e2`` the angles of the
measured pairs:

- both measured: ``err = wrap16(wrap16(e1 - p) + (wrap16(e2 - e1) >>> 1))``,
- only pair ``k`` measured: ``err = wrap16(ek - p)``,
- neither: ``err = 0``.

The pair angles are averaged on the short arc between them before ``p`` is
taken off, so a step near half a turn is neither folded to zero nor locked half
a turn away.

Then, with ``KP`` unsigned Q1.15 and ``KI`` unsigned Q0.16 (the GAIN register):

- ``d = wrap16(p + ((KP x err + 2^14) >>> 15))``
- ``r = wrap16(r + ((KI x err + 2^15) >>> 16))``
- ``p = wrap16(d + r)`` for the next cycle.

The products are 32-bit signed. ``d`` is this cycle's step and is read back in
PHASE with the new ``r``.

Lock. A loop update with at least one measured pair and ``|err| <= LOCK_TOL``
counts as good, any other update clears the count. ``LOCKED`` is high after four
good updates in a row, and falls at the first update that is not good.
``|-32768|`` is taken as 32768. A completed cycle always gives a loop update,
also with no measured pair, and PAIR1, PAIR2 and the loop error of STATUS show
that update.

Sine and cosine (rotation CORDIC, 16 iterations) of ``theta = d``. The internal
``x`` and ``y`` are 20-bit signed with 1.0 = 2^17, and ``z`` is 18-bit signed.

1. If ``theta[15:14]`` is 01 or 10: ``z = wrap16(theta - 0x8000)`` and
   ``neg = 1``, else ``z = theta`` as signed and ``neg = 0``.
2. ``x = 79594`` (``round(2^17 / A)`` with ``A = prod sqrt(1 + 2^-2i)`` over
   ``i = 0 .. 15``), ``y = 0``.
3. For ``i = 0 .. 15``: if ``z >= 0``, ``x, y, z = x - (y >>> i), y + (x >>> i),
   z - T[i]``, else ``x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]``.
4. ``c = (x + 2) >>> 2`` and ``s = (y + 2) >>> 2``, negated when ``neg = 1``,
   then each clamped to ``[-32768, 32768]``.

Coefficients. The correction phase is a ramp with the middle slot as
reference, ``theta_k = (1 - k) d``. Coefficients are 17-bit signed Q1.15, so
1.0 is exact:

===== =================
slot  (cos, sin)
===== =================
0     (c, s)
1     (32768, 0)
2     (c, -s)
===== =================

Correction rotators
~~~~~~~~~~~~~~~~~~~

Each sample ``(xI, xQ)`` of slot ``k`` is multiplied by ``(cos + j sin)`` of its
slot:

- ``yI = sat16((xI cos - xQ sin + 2^14) >>> 15)``
- ``yQ = sat16((xI sin + xQ cos + 2^14) >>> 15)``

``sat16`` clamps to ``[-32768, 32767]``. Slot 1 therefore leaves with its input
value. The readout sends the stored cycle in input order, 768 beats, with the
slot and bin tags and ``out_last`` on slot 2, bin 255.

The coefficients are kept in two sets, one for each half, and the readout uses
the set of its own half. The readout keeps its own TDM cycle count, and its half
is that count modulo 2. It starts a cycle once the writer has completed it and
its coefficient set is loaded.

Settings
~~~~~~~~

WINDOW, THRESHOLD, GAIN and LOCK_TOL are taken for a whole TDM cycle. The values
in the registers when a cycle's first beat is accepted apply to that cycle's
correlation and its loop update. Internally the register values are copied at
that beat and become active once the previous cycle's loop update has finished,
which is long before the new cycle's slot 1 reaches the correlator. A write
that lands in the middle of a cycle therefore applies from the next cycle on,
and the register reads back the new value at once. A write whose PREADY is
seen before a cycle's first beat is offered applies to that cycle.

Note that the CORDIC's angle error of up to about 3.5 LSB leaves slot 0 and
slot 2 slightly rotated even at ``d = 0`` (``(c, s) = (32768, 2)`` there).

APB bridge
~~~~~~~~~~

The bridge carries each APB transfer to the register file as a request level
(req) with a held write flag, address and write data, and the register file
answers with an acknowledge level (ack) and held read data and error. Each
level crosses through a two-stage synchronizer. The register file serves a
request once, when it sees req high with ack low, and keeps ack high until it
sees req fall. It loads the read data and error only when it serves, so they
hold from ack rising until the bridge has dropped req.

A core reset clears ack, but a request that the core served just before the
reset may still be held high, and its answer may be on its way through the
bridge. After a core reset the register file therefore serves no request
until it has seen req low. A third level, core_ready, shows that it has, and
crosses to the bridge through a two-stage synchronizer. The request
synchronizer resets high, so only a sample of req taken after the reset
raises core_ready. When the bridge waits for an acknowledge and sees
core_ready low, it drops req and opens the same request again once
core_ready is high, with the held write flag, address and data unchanged.
An answer that the bridge has already seen is taken as it is.

The bridge opens a request in the setup phase of a transfer (PSEL high,
PENABLE low), and only once the acknowledge of the previous access has fallen
and core_ready is high.
It loads the write flag, address and data at that edge. It gives the answer
(PREADY with PRDATA and PSLVERR) in the access phase of the same transfer, in
the cycle after it sees ack, and drops req. With a setup phase longer than the
handshake the answer waits for PENABLE, and the request is still opened once.

A flag (``other_q``) marks that the master's transfer is not the access in
service. The bridge sets it in two cases:

- It sees a setup phase in its idle state while the previous acknowledge is
  still high. The request is then opened once the acknowledge has fallen,
  in the transfer's access phase if need be, since the protocol holds the
  address and data through it.
- PSEL falls while an access is in service, which the master has then
  abandoned (a master reset). The access is finished at the register file,
  and the bridge drops req on its acknowledge without PREADY, so the answer
  goes to no one. The next transfer waits for that acknowledge to fall and
  gets its own answer.

PREADY is a register output, so it cannot follow PSEL within a cycle. When
the master abandons a transfer in the cycle before its answer, PREADY and
PRDATA can be high for one cycle after PSEL falls, and that answer goes to no
one. The protocol allows any PREADY while PENABLE is low.

Opening a request clears the flag, and an APB reset sets it. An access phase
opens a request only while the flag is set. After a transfer that the bridge
has answered the flag is clear, so an access phase that comes without its
setup phase (PSEL and PENABLE rising together, which the protocol does not
allow) opens no request and gets no PREADY. The bridge then answers the next
transfer that begins with a setup phase. The interface specification gives
the access lengths that follow from these rules.

Latency
-------

The correction latency is counted from the acceptance of a cycle's last input
beat to the acceptance of its first output beat, with ``out_ready`` high. Its
limit is 111 cycles. The budget of the two-lane build is:

=========================================== ====== =====
step                                        cycles total
=========================================== ====== =====
input register, write and read-back request 2      2
read-back of bin 255 to the correlator      4      6
product and accumulation                    4      10
normalization of S2                         2      12
arctangent                                  17     29
loop filter, two products on one multiplier 6      35
ramp and sine and cosine                    18     53
coefficient load                            1      54
first read of the cycle to the lanes        5      59
rotation and output register                6      65
=========================================== ====== =====

The limit holds for every TDM cycle with out_ready high from its last input
beat to its first output beat, also when that first beat meets a backlog left
by a sink stall. The last-beat rule leaves at most ``96`` cycles of older
beats ahead of it, plus the read and rotation pipeline. The bench measures
the latency of every TDM cycle (FIGURE latency_cycles).

Clocks, resets and modes
------------------------

============================ ================================ ========= ===================
clock                        source                           period    modes
============================ ================================ ========= ===================
core_clk                     port core_clk                    8.333 ns  func, capture, bist
apb_clk                      port apb_clk, async to core_clk  20 ns     func, bist
test_clk                     port test_clk                    10 ns     shift
shift_clk0 to shift_clk3     test_clk divided by 4            40 ns     shift
============================ ================================ ========= ===================

======== ========= ======= ======= =============================
mode     test_mode scan_en bist_en timed clocks
======== ========= ======= ======= =============================
func     0         0       0       core_clk, apb_clk
shift    1         1       0       test_clk, shift_clk0 to 3
capture  1         0       0       core_clk
bist     0         0       1       core_clk, apb_clk
======== ========= ======= ======= =============================

test_mode and scan_en are held by case analysis in every mode, and bist_en in
func, shift and capture. In bist mode bist_en is the asynchronous request of
the memory test, bounded into its synchronizer.

The shift clock divider is a one-hot ring counter on test_clk. It is held at
0001 while scan_en is low, so the first test_clk edge after scan_en rises gives
the shift_clk0 pulse, then shift_clk1, 2 and 3, 10 ns apart. Each ring bit
enables a clock gate on test_clk, so each shift clock is a 5 ns pulse every
40 ns and all four rest low when test_clk stops. ``test_phase`` is ring bit 0:
it is high during the test_clk period that ends with the shift_clk0 edge.

Each scan group has a clock multiplexer for each functional clock. It selects
the group's shift clock when test_mode and scan_en are high, core_clk when only
test_mode is high, and the functional clock otherwise. scan_en and test_mode
are static. The test protocol changes them only while test_clk and core_clk
are stopped low, and waits one shift period before the next edge.

Resets
~~~~~~

core_rst_n and apb_rst_n are asserted asynchronously and released through a
two-stage synchronizer in their own domain. test_mode bypasses both
synchronizers.

A core reset alone clears the writer (hunting), the correlator, the tracker
state (``p = r = 0``, not locked), the readout and its coefficient flags, the
memory test controller, the register file (to the reset values) and the core
side of the APB handshake. in_ready and out_valid are low from the assertion of
core_rst_n until two core_clk edges after its release. An APB access that is
open at a core reset stays open (PREADY low). If the core served it just
before the reset and the bridge has seen the acknowledge, the bridge answers
as it was served: a read with the value from before the reset, and a write
that landed before the reset clears its register. Otherwise the bridge opens
the request again and the core carries it out once it has left reset, so a
write served just before the reset can land twice with the same value. The
bank contents are kept but no longer used.

An APB reset alone clears the APB side of the handshake, req and the
bridge's acknowledge synchronizer included. The held address, data and read
data have no reset and are loaded only at the start of a new access. A
request already seen by the core is completed there, and the core drops its
acknowledge within three core_clk cycles of apb_rst_n falling. That
acknowledge must have fallen before the reset ends, because the bridge takes
it as low for two apb_clk cycles after the release and would otherwise
answer a new access with the old one's data. The reset sets the bridge's
``other_q`` flag, because the reset synchronizer can hide the setup phase of
a transfer that starts just after apb_rst_n rises. The bridge then opens that
transfer's request in its access phase.

The minimum length of core_rst_n is two core_clk cycles, and that of
apb_rst_n is two apb_clk cycles and three core_clk cycles. Two cycles of a
reset's own clock cover the assertion of every asynchronous clear and the
release of the two-stage synchronizer behind it, and the three core_clk
cycles let the core drop its acknowledge. A core reset needs no apb_clk, and
an APB reset needs core_clk running. The handshake returns to idle from any
state once both sides have left reset.

Memory test
~~~~~~~~~~~

bist_en is synchronized in moco_mbist. On entry the writer, correlator and
readout stop, in_ready and out_valid fall (a cycle in flight is lost), A_MEN is
held low for two cycles (a request registered before the stop still reaches the
macro in the first), A_BIST_EN rises from a register, and A_BIST_MEN is held
low for one more cycle, as the macro's datasheet requires around a change of
A_BIST_EN. The controller then runs March C- over all 12 banks at once with two
data backgrounds (0x00000000 and 0x55555555):
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), where 1 is the
inverted background. Each collar compares its own read data and keeps a sticky
fail bit. bist_done rises when the march ends and bist_fail then gives the OR
of the 12 bits, which APB reads in BIST. From bist_en to bist_done takes
10,250 core_clk cycles (10,240 March operations). Exit runs the entry steps in reverse
and restarts the datapath as a core reset does, without clearing the
register file.

A loop update that has not finished at entry is lost with its cycle, and
PHASE, STATUS and CYCLES do not show it. From entry until the next loop
update after exit, PHASE and the loop fields of STATUS (LOCKED, PAIR1, PAIR2
and the loop error) read zero. The settings, TAG_ERROR and CYCLES are kept.

A core reset during a memory test stops it. If bist_en is still high, a full
memory test starts again after the release.

Units
-----

Every core unit runs on the core clock of its scan group and the synchronized
core reset, and gates its enabled registers through moco_clock_gate with
scan_en as the test enable. The request to a bank is registered in the bank's
collar. The macro wrapper holds A_MEN and A_BIST_MEN low while scan_en is
high, so a scan shift leaves the arrays untouched.

=============================== ============================================================
unit                            job
=============================== ============================================================
moco_snapshot_writer            schedule counter, input register, tag checks, position, flow control, write and read-back requests
moco_bank (x12)                 collar registers, macro wrapper, read data register, BIST compare
moco_sram_512x32                the macro with its pins named, A_DLY tied high, the idle-cycle assertion
moco_pair_correlator            window and threshold, complex multiply-accumulate for both pairs
moco_phase_tracker              normalization, loop, lock, coefficients; one moco_cordic in both modes
moco_cordic                     iterative CORDIC, vectoring and rotation
moco_readout                    bank read sequence, coefficient sets, output buffer and link
moco_rotator_lane (x LANES)     complex rotation with rounding and saturation
moco_apb_bridge                 APB slave on apb_clk, request and acknowledge handshake
moco_regs                       register file, settings copies, status
moco_mbist                      bist_en synchronizer, entry and exit, March C- sequencer
moco_shift_clocks               ring counter and shift clock gates
moco_clock_mux                  group clock multiplexer
moco_clock_gate                 sg13g2_slgcp_1 with scan_en as test enable
moco_sync                       two-stage synchronizer
moco_reset_sync                 reset synchronizer with test bypass
=============================== ============================================================

The signals between the units are named in ``rtl/moco.sv``.

Floorplan
---------

The core is ``(cell area + macro area) / 0.53`` with an aspect of 4.5. Before
RTL freeze the outline was estimated from 32,000 cells at about 0.75 mm^2 after
the tree and repair, and 0.957 mm^2 of macros (12 x 416.64 x 191.34 um), which
gave 3,803.04 x 846.72 um.

The outline is fixed at RTL freeze from the standard-cell area of the final
database of full pass 2 (``runs/full-2.rst``), 747,018 um^2 with the tree,
repair and ECO buffers and without fill:

=============================== ==========================================
quantity                        value
=============================== ==========================================
cell area + macro area          747,018 + 956,639 = 1,703,657 um^2
core area at 53%                3,214,447 um^2
core height, sqrt(area / 4.5)   845.2 um, 846.72 um on the 3.78 um rows
core width, area / height       3,796.32 um on the 0.48 um sites
core                            3,796.32 x 846.72 um, at (3.84, 3.78)
die, one row and 8 sites around 3,804.00 x 854.28 um
=============================== ==========================================

``flow/floorplan/outline.py`` computes it from ``OUTLINE_CELL_AREA_UM2`` in
``flow/config.mk``.

The banks form four groups of three, one for each receive channel, so each
32-bit lane of the input and output buses goes to one group only. The macro's
signal pins lie on its bottom edge. Groups rx 0 and rx 1 sit against the north
edge at R0, with their pins facing south, and groups rx 2 and rx 3 against the
south edge at MX, with their pins facing north. Groups rx 0 and rx 2 are flush
with the west end and rx 1 and rx 3 with the east end, slots 0, 1 and 2 from
the middle outward, 20 um apart under a placement blockage, with a 20 um halo
along each pin edge. This leaves a logic band of about 420 um between the rows
and a full-height region of about 1,200 um in the middle. The writer is placed
under the input pins in the north middle, the rotator lanes above the output
pins in the south middle, and the correlator and tracker between them. The
APB bridge, register file, shift clock divider and reset synchronizers are at
the west end.

Input pins are on the north edge, output pins on the south edge, and clocks,
APB, scan, test and BIST pins on the west edge. Signals use Metal1 to Metal5.
The grid has Metal1 rails, Metal5 straps running east to west, which also cross
the macros' Metal4 supply pins, and TopMetal1 straps running north to south.
The supply pins are TopMetal1 taps on the north and south edges at one sixth,
one half and five sixths of the length. No shape uses TopMetal2.

Spare cells
~~~~~~~~~~~

The base layers hold spare cells, so that a late functional change can be made
in metal alone. They stand in 36 clusters, one every 292.0 um along the core
(``SPARE_PITCH_UM`` of 300 rounded to 13 equal columns). Each column has two
clusters in the band, a quarter of the band's height from its edges, and the
five columns that fall in the middle region have one more above and one below
the band. Every standard cell is then within about 180 um of a cluster, and
the flow checks it against 200 um (``SPARE_REACH_UM``).

A cluster contains the cell types that the control logic uses most, a scan
register with the design's asynchronous reset and a clock gate:

=============================== ======= =====================================
cell                            count   instance suffix
=============================== ======= =====================================
sg13g2_sdfrbpq_1                1       ``dff0``
sg13g2_slgcp_1                  1       ``icg0``
sg13g2_nand2_1                  2       ``nand0``, ``nand1``
sg13g2_nand3_1                  1       ``nand2``
sg13g2_nor2_1                   1       ``nor0``
sg13g2_inv_1                    2       ``inv0``, ``inv1``
sg13g2_xnor2_1                  1       ``xnor0``
sg13g2_a21oi_1                  1       ``aoi0``
sg13g2_a22oi_1                  1       ``aoi1``
sg13g2_o21ai_1                  1       ``oai0``
sg13g2_buf_2                    1       ``buf0``
sg13g2_tielo, sg13g2_tiehi      2 + 2   ``lo0``, ``lo1``, ``hi0``, ``hi1``
=============================== ======= =====================================

The 612 cells take 7,838 um^2, about 1.1% of the standard-cell area. Their
instances are named ``spare_cNN_`` with the suffix, NN counting the clusters
row by row from south to north and from west to east within a row. Every input is tied to one of the cluster's own tie cells,
each of which drives eight inputs at most, and the outputs are left open. The
register's clock, data and scan pins are tied low and its reset high, so it
never takes an edge or a reset, and the clock gate's clock and enables are
tied low. Neither is on a scan chain.

``flow/scripts/spare_cells.tcl`` places the clusters at the end of the
floorplan, before global placement, and fixes them. The gates and tie cells
and all the clusters' nets are dont_touch, so no repair resizes, buffers,
removes or merges them, and the tie cell step after placement leaves them in
place. The register and the clock gate are fixed but not dont_touch, because
a dont_touch register stops the clock tree builder. No step reaches them, as
their clock pins carry no clock.
