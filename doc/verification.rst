Ilhabela-MOCO verification
==========================

Reference model and cases
-------------------------

The reference model (``model/moco_model.py``) gives every output beat and
every compared register value of ``moco`` to the bit. It is written from the
arithmetic of the specification in plain Python 3.11 and needs no package. It
takes the input beats in the order in which they are accepted, with the
register writes between them, and it has no clock, because the output of the
block depends only on that order.

The model covers the writer's hunting and tag checks and the abandoned cycle,
the pair correlator with its window, threshold, 33-bit products, 41-bit sums,
count and measured rule, the normalization and the vectoring CORDIC, the loop
with its short-arc error, gain rounding and 16-bit wrap, the lock count, the
rotation CORDIC with its clamp, the coefficients of each slot, and the
rotation with its rounding and saturation. It sends the beats of each
completed cycle in input order with their tags. It keeps PHASE, STATUS,
CYCLES and the settings registers, and a cycle uses the settings that are in
the registers when its first beat is accepted. The memory test, resets and
link timing are left to the testbench.

Run the self-test with ``python3 model/moco_model.py --self-test``. It checks
the arctangent table and the CORDIC start value against their definitions, the
arctangent of the axes and diagonals, the cosine and sine at 0, 90, 180 and
270 degrees and over a sweep, the identity rotation of slot 1, the saturation,
the full-scale sums of DR-7, the loop error of the half-turn cases of DR-4 and
DR-9, the loop rounding, and two whole cycles. It prints each check and a
closing count, and it exits non-zero if a check fails. Note that the specified
CORDIC gives up to 3.5 LSB of angle error, so the cosine at 0 degrees is 32768
with a sine of 2, and slot 0 is not exactly unchanged at ``d = 0``.

Cases
~~~~~

``python3 model/make_cases.py`` writes the cases into ``tests/cases/NAME/``
and prints each loop update as it runs. The data are stationary echoes with a
phase step between slots, the same target on the two elements of each pair,
and Gaussian noise, from fixed seeds, so a second run gives the same files.
Before it writes a case, the generator asserts the condition that the case is
built for, for example that a pair counts no bin.

========== ======================================================== =======================================
case       input                                                    design review item or error case
========== ======================================================== =======================================
workload   6 back-to-back cycles at default settings, 8 echoes of   DR-1, throughput, latency and power
           amplitude 1,500 to 9,000, noise 150 rms, a step that     activity
           drifts from 25 to 55 degrees
phase      GAIN 0x01008000, 3 cycles with pair steps of 170 and 190 DR-4, DR-9, a negative pair difference,
           degrees from ``p = 0``, 3 cycles of +179 and -179, 2     lock
           cycles of -179 and +179
empty      pair 1 below the threshold, pair 2 with a zero earlier   DR-4, a pair with no counted bin, a
           element (count 256, sum zero), window 200 to 100, zero   pair sum of zero
           data at threshold 0, a window of one bin
fullscale  every sample at (-32768, -32768), then full-scale corner DR-7, saturation, 32-bit unsigned
           samples with a quarter-turn step, then THRESHOLD         magnitude compare
           0x80000000 and 0xFFFFFFFF
tags       5 good cycles between beats discarded while hunting,     DR-10, tag sequence error, in_last
           slot 3, a skipped bin, a repeated bin in slot 2, a cycle early or missing, TAG_ERROR and the
           starting on bin 1, a restart in mid-cycle, in_last early abandoned count
           and, after a TAG_ERROR clear, in_last missing
settings   THRESHOLD and KP written in cycle 1 while the magnitude  DR-13, register write in mid-cycle
           of slot 2 bin 255 lies between the old and new
           thresholds, WINDOW and LOCK_TOL in cycle 2, GAIN at the
           first beat of cycle 3, read-only and unused bits
threshold  6 cycles of noise, 300 rms, with one bin whose later     threshold edge, 32-bit magnitude
           elements lie on the Q axis (pair 1) and the I axis       compare, each bit of the squares
           (pair 2) at 32,767, 32,766 and -32,768, and THRESHOLD
           equal to the squared magnitude or one above it
========== ======================================================== =======================================

Each case has five files. Every file begins with a comment line that names
the generator, which ``$readmemh`` skips.

============ ===================================================================================
file         content
============ ===================================================================================
in.hex       one input beat a line, 35 hex digits: {1'b0, last, slot[1:0], bin[7:0], data[127:0]}
apb.hex      one register write a line, 16 hex digits: {beat[15:0], address[15:0], data[31:0]}.
             The write completes before input beat ``beat`` (counted from 0) is offered, and
             writes for one beat are made in file order. A line with beat 0xFFFF closes the list.
out.hex      the expected output beats in order, in the layout of in.hex
final.hex    PHASE, STATUS & 0xFFFF0107, CYCLES and WINDOW after the last output beat
count.hex    the numbers of input beats, output beats and register writes (without the closing line)
============ ===================================================================================

Testbench
---------

The top-level testbench (``tb/moco_tb.sv``, module ``moco_tb``) is written
from the specification and the interface alone. It drives and checks only the
ports of ``moco`` at its default parameters. It takes every expected output
beat and register value from the case files of the reference model, so the
bench itself only drives, times and compares. Each run is one entry of the
bench's plusargs in ``design.json`` and ends with ``BENCH PASS`` or
``BENCH FAIL``.

The bench drives its inputs and samples the outputs on the falling edge of
their own clock (core_clk for the links, apb_clk for APB). A beat is taken on
the rising edge at which valid and ready are both high, and since in_ready and
out_valid are register outputs, the bench knows at the falling edge before it
which beats will pass. Cycle counts below are counts of core_clk rising edges.
Every run starts with both resets high for four core_clk cycles, in which
nothing is judged, and then asserts them. The reset synchronizers start low in
simulation, and registers behind a clock gate would miss their asynchronous
clear if the synchronized reset never fell. The core clock takes its period
from ``+period_ns``, apb_clk runs at 20 ns from a random phase (19.9 ns in the
``apb`` run, so the phase between the clocks drifts through a whole period),
and test_clk runs at 10 ns in every run. Random choices come from ``+seed``.

Checks in every run
~~~~~~~~~~~~~~~~~~~

============================= ===================================================================================
check                         rule
============================= ===================================================================================
output beats                  every beat equals the next line of ``out.hex`` (data, slot, bin and last), and no beat
                              comes beyond the last one of the case
held output beat              a beat that is not taken stays valid and unchanged until it is taken, except at a core
                              reset and at memory test entry
in_ready spacing              in_ready is never high in two adjacent cycles
core reset                    in_ready and out_valid are low from the assertion of core_rst_n through the cycle after
                              the first core_clk edge after its release
memory test                   in_ready and out_valid stay low from 8 cycles after bist_en rises until it falls
APB during resets             apb_pready is low while apb_rst_n is low, and while core_rst_n is low from the fifth
                              apb_clk edge on (an access that the core finished before the reset may complete first)
APB accesses                  every access completes within 200 apb_clk cycles, with the expected PSLVERR
APB access length             an access keeps to the lengths of the interface specification (section APB accesses),
                              for its setup phase and for a transfer after an abandoned one. Accesses that a reset, a
                              stopped core_clk or test_mode meets, or precedes by up to four apb_clk cycles, are not
                              timed
PREADY phase                  apb_pready is high only while apb_psel and apb_penable are both high, checked at every
                              falling edge of apb_clk against the levels that the next rising edge will see
PRDATA                        apb_prdata is zero outside the ready cycle and in the ready cycle of a write
latency                       with the sink always ready, every cycle's latency is at most 111 cycles
final registers               after the last output beat, PHASE, STATUS & 0xFFFF0107, CYCLES and WINDOW equal
                              ``final.hex``
============================= ===================================================================================

The latency of a cycle runs from the edge that takes its last input beat to
the edge that takes its first output beat. The bench pairs the two by
following the tag rules of the writer on the beats that it sends, so the
abandoned cycles of the tags case are skipped. The k-th completed input cycle
belongs to the k-th cycle of ``out.hex``.

Runs
~~~~

============= ================================= ===============================================================
run           plusargs                          what it does
============= ================================= ===============================================================
workload      ``+test=workload``                workload case with the source always valid and the sink always
                                                ready. Prints the throughput and latency figures, and fails if
                                                the input ever waits longer than the schedule period (DR-1, DR-3).
stall         ``+test=stall +seed=2``           workload case with random out_ready and pauses of 20 to 80
                                                cycles, a pause of 1,600 cycles in slot 2 of cycle 1, a pause of
                                                300 cycles that starts when a cycle's last input beat is taken
                                                while the previous cycle is still coming out (DR-2), and a pause
                                                of 60 cycles before the sink stays ready. Every cycle whose first
                                                input beat comes after the last pause must meet the latency
                                                limit, and there must be at least two (DR-3).
tags          ``+test=tags``                    tags case, then STATUS: a write of all ones but bit 8 changes
                                                nothing, and a write of bit 8 clears TAG_ERROR.
apb           ``+test=apb +apb_ns=19.9``        reset values of all nine registers, four patterns on each
                                                read-write register with the unused bits, distinct values to
                                                catch aliasing, 11 unmapped and 12 misaligned addresses for read
                                                and write (PSLVERR, read data zero, no effect), writes to the
                                                read-only registers (no error, no effect), 32 accesses back to
                                                back, a core reset that restores the reset values, and the
                                                settings case with reads of ID and PHASE between its writes.
apb_phases    ``+test=apb_phases``              APB transfers other than a one-cycle setup phase followed by its
                                                access phase (DR-14), in six parts (below). ``+part=NAME`` runs
                                                one part alone.
phase         ``+test=phase``                   phase case, a core reset, then the empty case (DR-4).
fullscale     ``+test=fullscale``               fullscale case (DR-7), a core reset, then the threshold case.
bist          ``+test=bist``                    workload case, bist_en raised after 300 output beats, bist_done
                                                awaited, which must rise exactly 10,250 core_clk edges after
                                                bist_en, bist_fail low, BIST reads 0 during the march and
                                                0x00010000 after it. After bist_en falls the workload is sent
                                                again from its first beat and compared whole, and CYCLES must
                                                have grown by the case's counts. Then three memory tests are
                                                left early, 6, 2,000 and 10,245 cycles after bist_en rises, the
                                                last 5 cycles before bist_done is due. bist_done must not rise
                                                before 10,250 cycles.
                                                BIST must read 0x00010000 if bist_done rose and 0 if it did not
                                                (either value after the one left during the entry steps), and
                                                the next cycle of traffic is correct (DR-6).
reset_core    ``+test=reset_core``              core reset in mid-traffic with a read in its setup phase (the read
                                                completes after the reset with the reset value), a short core
                                                reset in mid-traffic followed by a read and an input beat in the
                                                first cycle after it, the workload to its end, and a core reset
                                                with a write in its setup phase (the write is carried out after
                                                it).
reset_apb     ``+test=reset_apb``               APB resets at eight points of a write (LOCK_TOL keeps the old or
                                                takes the new value), an APB reset in mid-traffic during a read,
                                                a short one with the bus idle, each followed by an access in the
                                                first cycle after it. The workload runs through and is compared
                                                whole.
reset_min     ``+test=reset_min``               both resets at their minimum length from a random start state,
              ``+verilator+rand+reset+2``       then the core reset, the APB reset and both together at their
              ``+verilator+seed+7``             minimum length, each started at every core cycle of one write
                                                handshake (setup phase to the acknowledge falling), in
                                                mid-traffic. After each core reset the workload restarts in the
                                                first cycle and its first cycle must come out correct. Also a
                                                core reset with apb_clk stopped, and an APB reset of two apb_clk
                                                cycles with core_clk stopped between two reads of ID. That APB
                                                reset is shorter than its minimum length, which counts three
                                                core_clk cycles, and both reads return the same value, so the
                                                run shows only that the bridge answers after it.
modes         ``+test=modes``                   test_phase high in functional mode, a shift sequence under the
                                                test protocol (test_phase high in one test_clk period of four),
                                                then a return to functional mode through a reset. A core reset
                                                with the clocks stopped, once with test_mode low and once in
                                                capture mode: the first in_ready must come exactly two core_clk
                                                edges earlier in capture mode, since the reset then bypasses the
                                                synchronizer. Four core resets in capture mode in mid-read-out,
                                                one core cycle apart, each with the clocks stopped, after which
                                                the workload restarts and its first cycle must come out
                                                correct. Then functional mode and one cycle of the workload.
============= ================================= ===============================================================

The parts of ``apb_phases`` run in this order, and each checks every answer
and the access lengths.

============== ===============================================================================
part           transfers
============== ===============================================================================
long_setup     writes and reads of LOCK_TOL with setup phases of 2 to 14 apb_clk cycles
single_landing a write of STATUS (TAG_ERROR clear) with a setup phase of 40 cycles, and a tag
               error raised 16 cycles into it, which must still read back
abandon        a read of ID and a write of LOCK_TOL abandoned (PSEL low) with core_clk stopped,
               each followed by another transfer that must get its own answer
abandon_sweep  reads and writes abandoned after 0 to 7 access cycles with PSEL low for 1 to 3
               cycles, each followed by a read of THRESHOLD and a read-back of LOCK_TOL
back_to_back   14 transfers to different registers with PSEL high between them, two of them
               with setup phases of 3 and 2 cycles
no_setup       a write of LOCK_TOL right after a finished write, and a read of ID after an idle
               bus, each with PSEL and PENABLE raised together and held 30 cycles. Neither may
               get PREADY, LOCK_TOL must keep its old value, and the next proper transfers must
               complete within the normal length
============== ===============================================================================

Figures
~~~~~~~

============================ =============================================================================
figure                       meaning
============================ =============================================================================
``cycles_per_beat``          the larger of the mean intervals between taken input beats and between taken
                             output beats over the workload run
``lanes``                    ``4 / cycles_per_beat`` rounded, which must be 1 or 2, and the measured
                             in_ready period must equal ``4 / lanes``
``latency_cycles``           the largest latency of the run, printed only by runs whose sink is always ready
============================ =============================================================================

Running the bench
~~~~~~~~~~~~~~~~~

Run ``signoff run signoff/moco.toml --only design,bench`` from the project's
root. To run it by hand, build it with Verilator from the root with the kit's
cell and SRAM models, and give each run its plusargs::

  verilator --binary --timing --assert -j 3 -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module moco_tb \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    <files of design.json> tb/moco_tb.sv
  obj_dir/Vmoco_tb +test=stall +seed=2 +period_ns=8.333

One-lane build
~~~~~~~~~~~~~~

``tests/lanes/run.sh`` builds the bench in the same way, with the top's LANES
default set to 1 in a copy of ``rtl/moco.sv`` under ``build/lanes/``, because
the bench never overrides a parameter. It runs the workload run and prints
``FIGURE latency_cycles``. It exits non-zero if the build fails, if the run
does not end with ``BENCH PASS``, if it measures other than one lane, or if
the latency figure is missing. The case files serve both lane counts, since
the model has no clock. ``LANES_CASES`` names another cases folder and
``LANES_BUILD`` another build folder.

Four-state check
~~~~~~~~~~~~~~~~

``tests/xcheck/run.sh`` simulates the RTL in Icarus Verilog with the kit's
cell and SRAM models (``-DFUNCTIONAL``). After reset it checks on every edge
of both clocks that no control output (in_ready, out_valid, out_last,
apb_pready, apb_pslverr, bist_done, bist_fail, test_phase, scan_out) is X or
Z, through two register reads and one cycle of counting data. It exits
non-zero unless the simulation closes with ``XCHECK PASS`` and all 768 beats
come out. ``tests/xcheck/run.sh +no_reset`` skips the reset and must fail, and
``XCHECK_DESIGN`` names another design description to run on.

Note that Icarus skips the concurrent assertions of the RTL
(``-gsupported-assertions``), so they are checked only by Verilator. The check
tests for unknown bits by the parity of the outputs, since the ``$isunknown``
of Icarus 13 is true for a known concatenation.

APB bridge mutants
~~~~~~~~~~~~~~~~~~

``tests/apb/mutants.sh`` (``make apb-mutants``) checks that the bench catches
the faults of DR-14, which the sign-off command's random draw may miss.
``tests/apb/mutants.txt`` gives each mutant as a text of
``rtl/moco_apb_bridge.sv``, its replacement and the bench runs that must
catch it. The script writes each mutant into a copy of the bridge in a
temporary folder and builds the bench with the sign-off command's Verilator
options and the kit's cell and SRAM models. It first builds the unchanged
bridge, which must pass every listed run, then runs each mutant's runs until
one fails or hangs (120 s). It prints KILLED or SURVIVED for each mutant and
keeps the logs and ``verdicts.txt`` in ``build/apb-mutants/``
(``APB_MUTANTS_OUT`` names another folder). It exits non-zero when a mutant
survives, when a text is not found exactly once in the bridge, or when a
build or a reference run fails. A mutant list given as the first argument
replaces ``tests/apb/mutants.txt``. The script was seen to fail on a list
whose text does not match the bridge, which it reports before any build, and
on a list that gives penable_finish only the no_setup part, where the mutant
survives.

==================== =========================================================== ============================
mutant               change                                                      caught by
==================== =========================================================== ============================
penable_finish       PENABLE dropped from the answer                             long_setup
abandoned_answer     the answer given while ``other_q`` is set                   abandon
no_drop              an abandoned access never ended                             abandon
penable_start        PENABLE dropped from the request, so an access phase alone  no_setup
                     opens one
abandon_unmarked     ``other_q`` not set when PSEL falls during an access        abandon
early_setup_unmarked ``other_q`` not set for a setup phase seen while the        back_to_back
                     previous acknowledge is high
other_reset_low      ``other_q`` reset to 0                                      ``reset_apb``
==================== =========================================================== ============================

The parts in the last column are those of the ``apb_phases`` run. Note that
penable_start differs from the bridge only in an access phase without its
setup phase that follows an answered transfer. No transfer that keeps to the
protocol gives one, since ``other_q`` is set at reset, so only the protocol
violation of the no_setup part catches it.

Handshake against resets
~~~~~~~~~~~~~~~~~~~~~~~~

``tests/handshake/run.sh`` (``make handshake``) checks the rule that the APB
handshake's held data relies on, which a zero-delay bench cannot show by its
results, since there every bit takes the old or the new value together. It
simulates the RTL in Icarus Verilog with the kit's cell and SRAM models,
core_clk at 120 MHz and apb_clk at 25 MHz (``+apb_half=NS`` sets another
half period), and watches two rules on every access:

- The core's answer (ack_rdata, ack_slverr) does not change from the
  bridge's first sample of ack high until one apb_clk edge after req falls.
- The held request (req_write, req_addr, req_wdata) changes only while the
  core's request synchronizer and ack are low.

It drives these cases, each with a read of THRESHOLD or a write of GAIN:

============================================ ======================================================
case                                         trials
============================================ ======================================================
core reset 1 ns after the first sample       reset length from 16.67 ns (two core_clk cycles) to
                                             240 ns in steps of 1 ns
minimum core reset after the first sample    placed 0.25 to 80 ns after it in steps of 0.5 ns
core reset after ack rises                   a read and a write at each place from 0 to 120 ns in
                                             steps of 1.5 ns
core reset after req rises                   a write at each place from 0 to 80 ns, then at 2 ns
                                             with lengths up to 400 ns
APB reset after ack rises                    alone and with a core reset, 0 to 80 ns in steps of
                                             4 ns
============================================ ======================================================

A read must return THRESHOLD's value from before the reset or its reset
value, GAIN must then read the written value or its reset value, and every
transfer must get PREADY. A write across one core reset may open its request
at most twice, and over the whole run the requests may exceed the transfers
by at most the number of resets. The script exits non-zero unless the run
closes with ``HANDSHAKE PASS``. ``HANDSHAKE_RTL`` names another folder of the
same RTL files, and ``HANDSHAKE_BUILD`` another build folder.

``tests/handshake/mutants.sh`` (``make handshake-mutants``) runs the test on
the mutants of ``tests/handshake/mutants.txt``, in the format of the bridge
mutants with a ``file`` line for the RTL file each one changes. The unchanged
RTL must pass and every mutant must fail.

======================= =================================================== ====================================
mutant                  change                                              caught by
======================= =================================================== ====================================
serve_before_ready      the core serves without core_ready                  the answer changes under the bridge
request_sync_resets_low the request synchronizer resets low                 the answer changes under the bridge
ready_at_reset          core_ready set by the reset                         the answer changes under the bridge
no_retry                the bridge never drops an unanswered request        no PREADY
reopen_before_ready     the request opened again before core_ready is high  three requests for one write
retry_without_ready     the request dropped while core_ready is high        no PREADY
======================= =================================================== ====================================

The RTL of release 1.5, whose core served a held request again after a core
reset, fails the test with 150 failures in 724 trials, 41 of them in the
first case, every one an answer changing while the bridge may take it
(runs/apb-reset.rst). Not covered: a core reset asserted within the setup
window of the edge at which the core serves. The answer register's clock
gate can then load a mixture of the old and the new read data while the
reset clears ack, and the bridge takes it only if its synchronizer caught
the shortened ack. That is a reset-domain hazard of the asynchronous reset,
which no RTL simulation shows, and the sign-off command does not judge
reset-domain crossings.

Scan and memory test on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two checks run on a netlist written from a database of the flow, by default
the final one (``6_final.odb``). Both build the netlist in Verilator with cell
models taken from the kit's Liberty functions, the two clock gate cells
written by hand, and the kit's SRAM model. Each exits non-zero on a mismatch,
a missing database or a netlist line that it cannot parse.

``tests/scan/run.sh [DB]`` traces the eight chains from scan_in to scan_out
through buffers and inverters, and fails on a cut or forked link, a register
on no chain, a chain that crosses groups, lengths more than 5% apart, or a
scan enable or clock that does not come from scan_en, the group's shift clock
in shift and core_clk in capture. It then follows the test protocol, with
scan_en changed only while test_clk and core_clk are stopped low: a flush of
twice the chain length, 16 rounds of shift, capture and shift with random loads
(DR-5), and then rounds whose loads open every clock gate. scan_out is
compared with a copy of every chain, every register with that copy after each
load, and the clock edges of every register are counted, so that a shift edge
reaches only its own group and no register sees an edge while scan_en changes.
The value captured is predicted from the register's D pin and its clock gates
just before the capture edge, so the check tests loading, unloading and the
clocking of capture, not the logic functions, which the equivalence check
covers. It also records 1,100 random shifts into ``build/gate/scan/shift.vcd``
for the shift-mode drop.

Random loads leave many clock gates closed in capture, because their enables
decode an APB address, a buffer pointer or a bank slot. The loads that open
them come from ``tests/scan/enables.py``. It follows the GATE pin of every
clock gate in front of a scan register back through the combinational cells
to scan registers and input ports, with test_mode, scan_en, bist_en and both
resets at their capture values, and asks z3 for register and port values that
raise the enable. As many gates as fit together share one load. An enable that
also depends on a clock, a register outside the chains or a macro output must
hold for every value of that source, and a gate that no load opens is printed
and listed in ``gates.txt`` with the reason. Each load is checked against the
cell functions without the solver before it is written to ``patterns.svh``.
The testbench runs the loads eight times after the random rounds, with fresh
random bits in the other registers, and drives the port values that a load
needs (in_valid high for the writer, out_ready low for the readout buffer). It
fails when a gate that a load should open is closed before the capture edge,
and the script fails when a scan register took no capture edge in any round.
``gate_captures.txt`` gives, for each gate, the registers behind it that took
a capture edge and those that took a new value.

The scan run on ``6_final.odb`` of full pass 3 gives these figures.

============================================= ================ ===================
figure                                        random rounds    with the loads
============================================= ================ ===================
captures                                      16               64
clock gates opened (of 85)                    72               85
registers that took a capture edge (of 4,313) 3,449            4,313
registers that took a new value               3,191            4,288
scan_out bits compared                        73,447           280,807
============================================= ================ ===================

z3 fits the 85 gates into six loads. The write enables of the register file
come from the request synchronizer ``u_regs.u_req_sync``, whose registers are
on a chain, so they are loaded like any other. No gate stays closed. These 13
gates open only with the loads.

============================================= =========
gate                                          registers
============================================= =========
``g_bank[4]`` to ``g_bank[7]`` data gates     32 each
``u_readout.g_entry[1]``, ``[2]``, ``[4]``    128 each
``u_readout.g_transport[0]`` and ``[1]``      128 each
``u_regs.u_gain_gate``                        32
``u_regs.u_threshold_gate``                   32
``u_regs.u_window_gate``                      16
``u_regs.u_lock_tol_gate``                    16
============================================= =========

The script took 388 s in that run, 374 s of it in the Verilator build with
two jobs.

``tests/mbist/run.sh [DB]`` runs the memory test in mid-traffic four times: on
good macros, with one A_DOUT bit of bank 7 stuck, with one cell of bank 11
stuck, and on good macros again. It checks bist_done at 10,250 cycles, bist_fail
and the bank bits of BIST over APB, and at every macro that A_MEN and
A_BIST_MEN are low in the cycles before and after each change of A_BIST_EN
(DR-6).

Each check was seen to fail on a broken copy of a placed netlist: a chain cut
at register 270, the enables of shift clocks 1 and 2 swapped (scan_out alone
still matched), a read register bit tied to 0, A_MEN tied high at bank 4, and a
fail bit that cannot set. The gate-opening rounds were seen to fail on a copy
of the final netlist of full pass 3 with the enable of ``u_regs.u_window_gate``
tied low, which the random rounds alone pass, and with the write bit of the
APB request (``u_apb_bridge.req_write``) flipped in the load that opens that
gate.

Note that both run with zero delay, from a random start state, since Verilator
has no X. Timing between the staggered groups is left to static timing. Of the
registers that took a capture edge, 25 never took a value other than the one
they held, mostly the upper bits of the update and abandoned-cycle counters
behind ``u_regs.u_updates_gate`` and ``u_regs.u_abandoned_gate``, so a missing
capture edge there shows in the edge count of the simulation but not at
scan_out. Only two memory fault kinds are injected.

Spare cells
~~~~~~~~~~~

The flow places 612 spare cells at the floorplan (specification, section
Floorplan), so the synthesized netlist does not hold them and the final
netlist does. The checks see them as follows.

- Sign-off's equivalence check compares the final netlist with the
  synthesized one at the outputs and the registers' next states. The spares
  drive no output, register or macro, so they lie outside every compared
  cone.
- The gate-level bench runs the final netlist. A spare register takes no
  clock edge and keeps its start state, which reaches nothing.
- ``tests/scan/chains.py`` leaves every ``spare_c*`` register and clock gate
  out of the chains, after checking that its CLK and SCE pins come from tie
  cells. A spare that lost its tie, or any other register off the chains,
  still fails the check.
- ``flow/checks/skew.tcl`` allows the spare clock pins, which carry no
  clock, by name. ``flow/check_placed.py`` checks that each spare is fixed,
  tied within its own cluster and drives nothing. It was seen to fail on a
  copy of a placed database with one spare unfixed and two inputs rewired.

In closing run 7 (variant c7) the equivalence check passed its 6 items and
the gate-level bench its 22 runs with the spares in the final netlist, and
the scan test passed with 4,313 registers in the chains and the 36 spare
registers outside them.

Results
~~~~~~~

The bench was run on the RTL with ``signoff run signoff/moco.toml --only
design,bench --out build/signoff/verif-bench``. The design check passed all 14
items, and all eleven runs passed, in 12.8 s of simulation together. The
times below are those of that run.

============= ======== ======= ====================================================================
run           result   time    note
============= ======== ======= ====================================================================
workload      pass     0.7 s   4,608 beats, cycles_per_beat 2.0000, lanes 2, latency 61
stall         pass     0.6 s   latency 105 for each cycle after the last pause, 405 for the
                               cycle held by the pause of DR-2
tags          pass     0.7 s   3,840 beats out, latency 61
apb           pass     0.4 s   474 accesses timed at 5 to 8 apb_clk cycles, latency 61
phase         pass     1.2 s   phase and empty cases, latency 61
fullscale     pass     1.5 s   fullscale and threshold cases, latency 61
bist          pass     2.2 s   bist_done 10,250 cycles after bist_en, BIST 0 after each of the
                               three tests left early, latency 61
reset_core    pass     0.6 s   latency 61
reset_apb     pass     0.7 s   latency 61
reset_min     pass     3.5 s   the resets swept over 26 core cycles of a write, latency 61
modes         pass     0.8 s   first in_ready 4 edges after a core reset with test_mode low and 2
                               with it high, latency 61
============= ======== ======= ====================================================================

The figures are cycles_per_beat 2.0, lanes 2 and latency_cycles 61 against
the limit of 111. After a sink pause the latency settles at 105, since the
last-beat rule then keeps up to 96 cycles of the previous cycle ahead of the
first beat.

``tests/lanes/run.sh`` gave cycles_per_beat 4.0, lanes 1 and latency_cycles 63
in the one-lane build. The other ten runs were also started by hand on that
build and passed, and the stall run settled at 107 after a sink pause, 4
cycles inside the limit. With one flipped data digit in a copy of the
workload's ``out.hex`` (``LANES_CASES``), the script reported the beat and
exited with 1.

``signoff run signoff/moco.toml --only gatesim --out
build/signoff/verif-gatesim`` passed all eleven runs on the synthesized
netlist from three random starts and from all ones. The final netlist is not
built yet, so that half of the check fails as it must.

The runs cover 99.7% of the RTL's lines and 99.1% of its branches
(``--only coverage --out build/signoff/verif-coverage``). The three points
left are the default arms of the bridge's and the memory test controller's
state decoders and of the register read decoder. No input reaches them,
because the state codes that they catch are never loaded outside scan, and
every word that passes the address decode has its own item. They are not
excluded.

The mutant run (``--only mutants --out build/signoff/verif-mutants``) caught
29 of 30 mutants over all modules (4 more proved equivalent and 1 set aside)
and 19 of 20 in control logic, before and after the bench changes that
added the timed march, the late exit from the memory test, the APB access
length and the PRDATA check. The table lists every mutant that survived a
mutant run, with its verdict.

========================================== ======================================================================
mutant                                     verdict
========================================== ======================================================================
bit 0 of the Q magnitude inverted in the   caught by the threshold case in the fullscale run. A bin exactly at
correlator's square                        THRESHOLD or one below it changes its count by any error in the
                                           square.
test_mode stuck at 0 at the bypass of the  caught by the modes run, where the first in_ready after a core reset
core reset synchronizer                    no longer comes two edges earlier in capture mode.
valid flag of a rotator lane's row stage   caught by the modes run. A core reset in capture mode with the clocks
never reset                                stopped leaves the flag set, and the lane's extra sample shifts every
                                           following output beat.
test read term of a bank's read-register   survives, not visible at the ports. The macro's A_DOUT changes only at
enable stuck at 1                          a read, and every read is followed by the reload of the read register,
                                           so reloading it in every cycle gives the same value. The values differ
                                           only after a core reset that falls between a read and its reload, and
                                           after a reset no unit uses the read register before its next read.
exit state of the memory test controller   survives, not visible at the ports. A_BIST_EN falls one cycle early at
lost from the A_BIST_EN request            exit, when the functional port and the test port of the macro are both
                                           idle, and the macro model does nothing in that cycle on either port.
                                           Only the idle-cycle assertion in moco_sram_512x32 sees it. A copy of
                                           the RTL with this change, built with ``--assert``, failed that
                                           assertion in the bist run, but mutant runs simulate the RTL without
                                           its assertions.
========================================== ======================================================================

Each check added to the bench was seen to fail on a copy of the RTL with one
fault. PRDATA held after the ready cycle failed the PRDATA check in the apb
run, a memory test drain one step shorter gave bist_done after 10,249 cycles,
and DONE kept at the entry of a memory test failed the BIST value after the
tests left early. The apb run with apb_clk at 8 ns, outside the handshake's
margins, failed the access length with 10 cycles.

The four-state check passed on the RTL, with no unknown control output in
4,689 checks and all 768 beats out, and with ``+no_reset`` it failed as it
must (in_ready, out_valid and out_last stay unknown).

The bench was also run on a behavioural stand-in of the block with single
faults, and it failed on each: one flipped data bit, a latency of 121 cycles,
out_valid dropped before a beat was taken, and an address decoder that
ignores the upper address bits.

Release 1.4's APB bridge
~~~~~~~~~~~~~~~~~~~~~~~~

The bridge of release 1.4 (DR-14) was checked with the commands below. The
figures of release 1.3 are those of closing run 7.

========================================== ========================= =========================
check                                      release 1.3               release 1.4
========================================== ========================= =========================
bench runs passed                          11 of 11                  12 of 12
``apb_phases`` parts passed                1 of 6 (back_to_back)     6 of 6
lines covered                              99.70%                    99.70% (991 of 994)
branches covered                           99.13%                    99.14% (347 of 350)
drawn mutants caught, all modules          29 of 30                  29 of 30
drawn mutants caught, control logic        19 of 20                  19 of 20
bridge mutants of ``tests/apb/mutants.sh`` does not apply            7 of 7 killed
========================================== ========================= =========================

The bench figures come from ``signoff run signoff/moco.toml --only
lock,design,bench --out build/signoff/apb-bench``, coverage and the drawn
mutants from ``signoff run signoff/moco.toml --only coverage,mutants -j 4
--out build/signoff/apb-function``. Four of the drawn mutants were in the
bridge, and the ``apb_phases`` run caught each of them. The two survivors
are the bank and memory test mutants that the table above lists as
surviving. The release 1.3 column of ``apb_phases`` is
the bench of release 1.4 built with release 1.3's bridge. There, every part
but back_to_back fails, and back_to_back passes because it guards the path
of release 1.4 that opens a request in an access phase.

In ``apb_phases`` the accesses with a one-cycle setup phase took 5 to 7
apb_clk cycles (5 to 8 with other seeds), and the first transfer after an
abandoned access took 10 at most, against the limit of 16. With
``+seed`` and ``+verilator+seed`` from 2 to 23, the runs ``apb_phases``,
``reset_apb``, ``apb`` and ``reset_min`` passed for every seed tried (17
seeds for the first two and ``reset_min``, 7 for ``apb``).

Before that, ``reset_min`` failed with ``+seed`` 2, 3, 5 and 23 (in_ready or
out_valid high during a core reset), on release 1.3's testbench and RTL as
well. The core reset sweep then placed the assertion exactly on a falling
edge of core_clk, where the port check ran in the same time step as the
assertion and saw in_ready before the asynchronous clear had reached it. The
sweep now moves such an assertion to 0.52 of the period.

Not covered
~~~~~~~~~~~

- A tag error and a write of one to TAG_ERROR in the same cycle. The bench
  cannot place an APB write on one core cycle.
- A register read that meets a loop update. The case files give no PHASE
  value between updates, so the read data is not compared.
- When bist_done falls after the memory test. The specification does not
  say, so it is not checked.
- Capture mode beyond core resets with the clocks stopped and plain traffic,
  and the APB reset bypass of test_mode. They are left to the scan
  simulation.
- A failing bank in the memory test. The kit's SRAM model has no fault, so
  bist_fail high and the fail bits of BIST are never seen.
- The last core_clk edge at which a fall of bist_en still stops the memory
  test. The specification does not fix it, so after the exit 5 cycles before
  bist_done is due the bench takes either outcome, provided BIST agrees with
  bist_done.
- The length of an APB access that a reset, a stopped core_clk or test_mode
  meets or closely precedes. Only the 200-cycle limit applies there.
- An access phase without its setup phase after an abandoned access or just
  after apb_rst_n, which the bridge takes as a transfer. Only the case after
  an answered transfer is driven (part no_setup).
- A transfer abandoned while the core is in reset.
- A transfer abandoned in the cycle before its answer, after which PREADY can
  be high for one cycle with PSEL low. The bench's master drops PSEL half a
  cycle before the edge at which the bridge would take the answer, so the
  PREADY phase check never meets that cycle.
- The one-lane build beyond the workload run. ``tests/lanes/run.sh`` runs only
  that one, and the other runs were started by hand.
