Ilhabela-MOCO interface
=======================

This page gives what you see at the ports and registers of ``moco``. The
arithmetic behind the output data is given in the specification.

Ports
-----

========================== ===== ===== ========== ===========================================
port                       dir   edge  clock      function
========================== ===== ===== ========== ===========================================
core_clk                   in    west             core clock, 120 MHz
core_rst_n                 in    west             core reset, asserted low asynchronously
apb_clk                    in    west             APB clock, 50 MHz, asynchronous to core_clk
apb_rst_n                  in    west             APB reset, asserted low asynchronously
in_valid                   in    north core_clk   input beat valid
in_ready                   out   north core_clk   input beat accepted when high with in_valid
in_data[127:0]             in    north core_clk   rx r in [32r+31:32r], I low, Q high
in_slot[1:0]               in    north core_clk   transmit slot, 0 to 2
in_bin[7:0]                in    north core_clk   range bin
in_last                    in    north core_clk   last beat of a TDM cycle (slot 2, bin 255)
out_valid                  out   south core_clk   output beat valid
out_ready                  in    south core_clk   output beat taken when high with out_valid
out_data[127:0]            out   south core_clk   corrected samples, same layout as in_data
out_slot[1:0]              out   south core_clk   slot of the beat
out_bin[7:0]               out   south core_clk   bin of the beat
out_last                   out   south core_clk   last beat of a TDM cycle
apb_psel                   in    west  apb_clk    APB select
apb_penable                in    west  apb_clk    APB enable
apb_pwrite                 in    west  apb_clk    APB write
apb_paddr[11:0]            in    west  apb_clk    APB byte address
apb_pwdata[31:0]           in    west  apb_clk    APB write data
apb_prdata[31:0]           out   west  apb_clk    APB read data
apb_pready                 out   west  apb_clk    APB ready
apb_pslverr                out   west  apb_clk    APB error
test_clk                   in    west             scan shift clock, 100 MHz
test_mode                  in    west             scan test mode, static
scan_en                    in    west             scan shift enable, static
scan_in[7:0]               in    west  shift_clk  chain inputs, chains 2g and 2g+1 on shift_clk g
scan_out[7:0]              out   west  shift_clk  chain outputs, chains 2g and 2g+1 on shift_clk g
test_phase                 out   west  test_clk   high in the test_clk period that ends with the shift_clk0 edge
bist_en                    in    west  core_clk   memory test request, synchronized inside
bist_done                  out   west  core_clk   memory test finished
bist_fail                  out   west  core_clk   a bank failed, valid with bist_done
========================== ===== ===== ========== ===========================================

Each input is driven by sg13g2_buf_4 and each output drives 10 fF. The input
link has an external delay of 3.3 ns, the output link 3.8 ns, the APB 10 ns,
and the scan ports 16 ns of the shift period. test_phase has 5 ns of the
test_clk period.

Links
~~~~~

Both links transfer a beat in each cycle in which valid and ready are both
high. in_ready and out_valid are register outputs. in_ready is high at most
once every ``P = 4 / LANES`` cycles, and out_valid, once high, stays high with
the same beat until out_ready is seen high, except at the entry of a memory
test, where out_valid falls and the beat is lost. One beat every ``P`` cycles
is the output's rate, not its spacing. After out_ready has been low, out_valid
can give up to 6 beats in consecutive cycles with two lanes and 4 with one.

APB accesses
~~~~~~~~~~~~

The bridge reads PSEL and PENABLE. It opens a request to the core in the
setup phase (PSEL high, PENABLE low), or in the access phase when the setup
phase came while the core was still finishing the previous access. It raises
PREADY in the access phase of the transfer that it answers. PREADY can also
be high for one cycle after PSEL falls, when the master abandons a transfer
in the cycle before its answer, and that answer goes to no one. PRDATA is
zero for writes and outside the ready cycle. The length of an access is
counted in apb_clk cycles from its first setup cycle through its ready cycle.
The handshake's margins assume apb_clk no faster than 50 MHz and core_clk at
120 MHz.

========================================== ==================================================
access                                     length in apb_clk cycles
========================================== ==================================================
setup phase of one cycle                   5 to 8
setup phase of S cycles                    5 to max(8, S + 2)
first transfer after an abandoned access   at most 16
first transfer after apb_rst_n rises       7 to 8, counted from the cycle in which apb_rst_n rises
first transfer after core_rst_n rises      at most 14, counted from the cycle in which core_rst_n rises; a transfer
                                           that begins in the next cycle can take a second handshake
========================================== ==================================================

The bridge leaves reset at the second apb_clk edge after apb_rst_n rises and
can open its first request at the third. A transfer that has begun by then
ends in the 7th or 8th cycle counted from the one in which apb_rst_n rises,
up to two cycles later than a normal access. A later transfer has the normal
length.

The register file serves requests only while core_ready is high. A core reset
clears core_ready at once, and the register file sets it again once it has
seen req low after the reset. The bridge sees core_ready through a two-stage
synchronizer. The register file leaves reset at the second core_clk edge after
core_rst_n rises and takes its first sample of req at the third. A transfer
whose setup phase begins in the first cycle after the one in which core_rst_n
rises can take a second handshake: the bridge opens its request at the end of
that cycle, while it still sees core_ready high from before the reset, and
when the request reaches the register file before that first sample, the
register file never sees req low and does not serve it. Counting the cycle in
which core_rst_n rises as the first, the bridge drops req at the end of the
5th, sees core_ready high and opens the same request again at the end of the
8th or 9th, and answers in the 12th to 14th. This needs apb_clk faster than 40
MHz. Otherwise the request is served when first opened, or is opened only once
the bridge sees core_ready high, and a transfer that begins in the 2nd to 4th
cycle ends by the 11th. A later transfer has the normal length. These counts
take the first stage of each synchronizer to capture a change at the first
clock edge after it.

A transfer is abandoned when PSEL falls before its PREADY, as a master reset
does. Where requests meet gives what becomes of an abandoned write. Reads
have no side effect. The bridge serves the next transfer once the core has
finished the abandoned access.

After a transfer that the bridge has answered, an access phase without its
setup phase (PSEL and PENABLE rising together, which the protocol does not
allow) opens no request and gets no PREADY. The bridge answers the next
transfer that begins with a setup phase. After apb_rst_n rises, and after an
abandoned access, the bridge does take such an access phase, because the
reset synchronizer can hide the setup phase of a transfer that starts just
after the reset.

Register map
------------

Registers are 32 bits wide at word addresses. An access to any other address,
or with ``apb_paddr[1:0]`` not zero, completes with PSLVERR high, and a read then
returns zero. Writes to read-only registers are ignored without an error.
Unused bits read as zero.

====== =========== ====== ============ ===============================================================
offset name        access reset        fields
====== =========== ====== ============ ===============================================================
0x000  ID          RO     0x4D4F4301   block identifier
0x004  WINDOW      RW     0x00FF0000   [7:0] WIN_LO, [23:16] WIN_HI, first and last counted bin
0x008  THRESHOLD   RW     0x00000000   [31:0] least squared magnitude of a counted bin
0x00C  GAIN        RW     0x10004000   [15:0] KP, unsigned Q1.15; [31:16] KI, unsigned Q0.16
0x010  LOCK_TOL    RW     0x00000100   [15:0] largest loop error of a good update
0x014  PHASE       RO     0x00000000   [15:0] step d of the last update, [31:16] rate r
0x018  STATUS      RO/W1C 0x00000000   [0] LOCKED, [1] PAIR1 measured, [2] PAIR2 measured, [8] TAG_ERROR (write 1 to clear), [31:16] loop error of the last update
0x01C  CYCLES      RO     0x00000000   [15:0] loop updates, [31:16] cycles abandoned on a tag error, both wrapping. A cycle lost at a memory test entry is not counted
0x020  BIST        RO     0x00000000   [11:0] fail bit of bank v, [16] DONE
====== =========== ====== ============ ===============================================================

The settings (WINDOW, THRESHOLD, GAIN, LOCK_TOL) apply to a whole TDM cycle.
The values in the registers when a cycle's first beat is accepted are used for
that cycle's correlation and its loop update. A write in the middle of a cycle
reads back at once and applies from the next cycle.

BIST keeps the fail bits and DONE of the last memory test until the next one
starts or a core reset clears them.

Where requests meet
-------------------

=========================================== =====================================================================
requests                                    outcome
=========================================== =====================================================================
writer write and correlator read-back       different banks in the same cycle (slot s and bank 4(s-1)+3)
writer and readout on one bank              different schedule phases, never the same cycle
writer and readout on one half              the writer waits until the readout has issued every read of the slot it would overwrite
last input beat against a slow readout      the beat waits until the previous cycle has at most 96 cycles of beats left
register write against a running cycle      the cycle keeps the settings of its first beat, the write applies from the next one
register read against a loop update         the read returns the state before or after the update, never a mixture
two APB accesses                            one at a time. A transfer that starts before the core has finished the previous access waits with PREADY low until then, and gets its own answer
APB access abandoned (PSEL falls first)     a write lands only if its request was opened before PSEL fell, and no request is opened while the core is still finishing the previous access, so software must assume neither outcome. The answer goes to no one, and the next transfer gets its own answer
APB setup phase longer than one cycle       the request opens once, so a write lands once, and PREADY comes only in the access phase
APB access against a core reset             the access stays open. One that the core served just before the reset is either answered as it was served, a write then having landed before the reset clears its register, or served again after it, so a write can land twice with the same value. A read returns the value from one side of the reset. Any other access is carried out after the core leaves reset
APB reset against an open access            an access already seen by the core completes there and drops its acknowledge within the reset's minimum length, so the next transfer gets its own answer
memory test entry against traffic           the cycle in flight is lost, out_valid falls, in_ready stays low until exit
TAG_ERROR write-1 against a new tag error   the flag stays set
=========================================== =====================================================================

Resets
------

======================== =================================================================================
event                    outcome
======================== =================================================================================
core_rst_n alone         writer hunting, loop state zero, readout empty, registers at reset values, in_ready
                         and out_valid low until two core_clk edges after release, open APB access held
apb_rst_n alone          APB side idle, PREADY low, a request already seen by the core completes there, and a
                         transfer under way when the reset ends is taken in its access phase
both                     as both above
minimum length           core_rst_n two core_clk cycles. apb_rst_n two apb_clk cycles and three core_clk cycles,
                         with core_clk running
======================== =================================================================================

Error and limit cases
---------------------

=================================== ==============================================================================
case                                behaviour
=================================== ==============================================================================
tag sequence error, slot 3          beat discarded, cycle abandoned, TAG_ERROR set, hunt for slot 0 bin 0
in_last early or missing            as a tag error
a pair with no counted bin          pair not measured, err from the other pair or zero
a pair sum of zero                  pair not measured
phase across half a turn            the pair angles are averaged on their short arc, see the specification
full-scale data                     41-bit sums hold 256 full-scale bins, rotated samples saturate
sink stall                          input continues until the writer reaches a slot that is not yet read out
memory test in mid-traffic          the cycle in flight is lost, the datapath restarts by hunting at exit
register write in mid-cycle         applies from the next cycle
=================================== ==============================================================================
