Ilhabela-MOCO timing constraints
================================

Constraints
-----------

The block is timed in four modes, each with its own SDC in
``flow/constraints``: ``func.sdc`` (the main mode), ``shift.sdc``,
``capture.sdc`` and ``bist.sdc``. A mode file sets its case analysis and
sources the shared files, which are arranged by clock and by interface. The
sign-off configuration ``signoff/moco.toml`` names the four mode files, and the
implementation flow reads ``flow.sdc``, which times all modes at once.

================== ===========================================================
file               contents
================== ===========================================================
core_clk.sdc       core_clk and its uncertainty
apb_clk.sdc        apb_clk and its uncertainty
test_clk.sdc       test_clk and the four shift clocks
environment.sdc    drivers, loads and derates
link_ports.sdc     input and output links against core_clk
apb_ports.sdc      APB pins against apb_clk
bist_ports.sdc     bist_done and bist_fail against core_clk
bist_request.sdc   bound on the asynchronous bist_en
scan_ports.sdc     scan_in and scan_out against their shift clocks, test_phase
scan_idle.sdc      scan pins outside shift
reset_ports.sdc    bounds on the asynchronous resets
apb_handshake.sdc  bounds on the APB request and acknowledge crossings
================== ===========================================================

A mode file finds the shared files beside itself. When the flow reads a copy
from its results folder, the files are taken from ``$MOCO_FLOW_DIR/constraints``
instead, which ``flow/config.mk`` exports. The instance names are those of the
flat netlist, so the files apply to the synthesized netlist and to every
database after it.

Clocks and uncertainty
~~~~~~~~~~~~~~~~~~~~~~

The setup uncertainty is 3% of each period and the hold uncertainty is 50 ps
for every clock.

============= ========= ============= ============ ===================
clock         period    setup margin  hold margin  modes
============= ========= ============= ============ ===================
core_clk      8.333 ns  0.25 ns       0.05 ns      func, capture, bist
apb_clk       20 ns     0.6 ns        0.05 ns      func, bist
test_clk      10 ns     0.3 ns        0.05 ns      shift
shift_clk0-3  40 ns     1.2 ns        0.05 ns      shift
============= ========= ============= ============ ===================

Each shift clock is a generated clock on the output pin of its clock gate in
``moco_shift_clocks`` (``u_shift_clocks.g_gate[g].u_gate.u_gate/GCLK``).
Group ``g`` takes the test_clk edges ``2g+1``, ``2g+2`` and ``2g+9``, so
shift_clk0 rises at 0 ns and shift_clk3 at 30 ns, each with a 5 ns pulse every
40 ns. The master is test_clk itself. The gate (sg13g2_slgcp_1) has no timing
arc from its enable to ``GCLK``, only the clock arc from ``CLK``, so the
latency of a shift clock cannot run through the ring register behind the
enable. A ``-combinational`` copy of test_clk on the same pin was tried as the
master, with its propagation stopped at the pin. The timer then reported 2,836
registers with two clocks (test_clk's copy and the shift clock), so the copy
was left out. The latencies of both forms were equal on a test netlist.

The group clock multiplexers (``moco_clock_mux``) are resolved by case
analysis on test_mode and scan_en in every mode, so exactly one clock passes
each of them and no ``set_clock_sense`` is needed.

Modes and case analysis
~~~~~~~~~~~~~~~~~~~~~~~

test_mode and scan_en are static pins, held by case analysis in every mode.
The inputs that a mode does not use are held as well, because the test
protocol holds them.

======== ========= ======= ===================== ==============================================
mode     test_mode scan_en bist_en               other pins held
======== ========= ======= ===================== ==============================================
func     0         0       0                     test_clk 0, scan_in 0, test_phase 1
shift    1         1       0                     core_clk and apb_clk 0, resets 1
capture  1         0       0                     test_clk and apb_clk 0, scan_in 0, test_phase 1
bist     0         0       free, bounded         test_clk 0, scan_in 0, test_phase 1
======== ========= ======= ===================== ==============================================

The kit's scan registers check the setup of ``SCD`` whatever ``SCE`` is, so
the scan inputs are held in the modes in which scan_en is low. The functional
inputs are not held in shift. Held at 0, they would give the clock gates a
constant enable, and the timer then stops the clock at the gate although its
scan enable passes it in shift, which left 139 writer registers without a
shift clock. test_phase is held high outside shift, since scan_en holds the
ring at 0001 through its asynchronous set and clears, which the timer does not
follow through a register.

In shift the tester holds the functional inputs and masks the functional
outputs, so these pins take no port budget. They are bounded to one shift
period instead, with ``set_max_delay 40`` and ``set_min_delay 0``, both
``-ignore_clock_latency``. The bound on the inputs ends at the registers, clock
gates and macro pins that they reach, which ``shift.sdc`` finds as the end
points of their fanout without the antenna diodes. Written with ``-from``
alone, it made every pin that the inputs reach an end point. The diodes on the
input wires have no check, yet one of them then gave the mode's hold figure.
The outputs are bounded at the ports, since every path to them starts at a
register clock pin.

bist_en is low in func, shift and capture. In bist mode it is left free and
timed as an asynchronous input, since its fall ends the memory test and takes
the same synchronizer as its rise. This keeps the synchronizer's input
bounded and visible to the crossing check.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the block's registers.
The port files source ``/opt/signoff/sdc.tcl`` and give each delay the words
that ``at_mean_arrival`` returns. That is ``-clock CLOCK`` before the tree, and
it adds a ``-reference_pin`` on the register nearest the mean once the tree is
built. Each input is driven by sg13g2_buf_4, each output drives 10 fF, and the
minimum delays are 0 ns. The time left inside the block is the period less the
outside budget and the setup uncertainty, counted from the launching edge.

=============================== =========== ======== ================ =========
ports                           clock       outside  modes            inside
=============================== =========== ======== ================ =========
in_* inputs and in_ready        core_clk    3.3 ns   func, capture,   4.78 ns
                                                     bist
out_* outputs and out_ready     core_clk    3.8 ns   func, capture,   4.28 ns
                                                     bist
apb_p* inputs and outputs       apb_clk     10 ns    func, bist       9.4 ns
scan_in[2g], scan_in[2g+1]      shift_clk g 16 ns    shift            22.8 ns
scan_out[2g], scan_out[2g+1]    shift_clk g 16 ns    shift            22.8 ns
test_phase                      test_clk    5 ns     shift            4.7 ns
=============================== =========== ======== ================ =========

The limits leave the ports below to the constraints. Each takes a budget that
the specification already uses for its clock, and ``signoff/moco.toml`` holds
the SDC to it.

=============================== =========== ======== ================ =========
ports                           clock       outside  modes            inside
=============================== =========== ======== ================ =========
bist_done, bist_fail            core_clk    3.8 ns   func, capture,   4.28 ns
                                                     bist
apb_p* inputs                   core_clk    3.3 ns   capture          4.78 ns
apb_p* outputs                  core_clk    3.8 ns   capture          4.28 ns
scan_out                        core_clk    3.8 ns   func, capture,   4.28 ns
                                                     bist
=============================== =========== ======== ================ =========

bist_done and bist_fail are read on core_clk. In capture the APB registers run
on core_clk, so the APB pins take the link budgets there. Outside shift a scan
output carries its chain end's functional value on core_clk. In shift the
functional pins take no budget (see Modes and case analysis), and test_phase
is the only pin strobed against test_clk. Every chain should end near the west
end of its group, because scan_out must reach the west edge within 4.28 ns in
the functional modes.

Derates of 5% apply early and late to cell and net delays. The macro has slow,
typical and fast views, so no instance needs a larger derate. The fast corner
takes the macro's view at -55 C, since the kit has none at -40 C.

Crossings and asynchronous inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No clock pair is declared asynchronous and no crossing is cut. Each crossing
and each asynchronous input keeps a bound, written as
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on the
same paths.

======================================== ========= =======================================================
paths                                    bound     reason
======================================== ========= =======================================================
req, req_write, req_addr, req_wdata      8.333 ns  the core's synchronizer shows req one full core_clk
to core_clk                                        period after it can first sample it, so the held access
                                                   settles before it is used
ack, core_ready, ack_rdata, ack_slverr   8.333 ns  the same rule, which is tighter than the APB period
to apb_clk
core_rst_n, apb_rst_n                    8.333 ns  a release reaches every stage it drives within one cycle
                                                   of the fastest clock it meets
bist_en (bist mode)                      8.333 ns  into the first stage of the synchronizer in moco_mbist
======================================== ========= =======================================================

The handshake bounds select the registers by name and count them (46 request
and 35 answer registers). A netlist in which the names have changed stops the
SDC with an error instead of dropping the bound. In shift the resets are held
released by case analysis, since a reset would clear the chains. In capture
test_mode bypasses both reset synchronizers, so each reset reaches every
register directly under the same bound. The tester changes the resets only
while the clocks are stopped.

Flow constraints
~~~~~~~~~~~~~~~~

``flow.sdc`` times all modes at once for placement, clock tree and repair. It
defines every clock and leaves test_mode and scan_en free, so that the group
multiplexers pass the shift clocks as well as core_clk and the shift paths
between groups get hold repair. These differences from the mode files follow:

- The functional clocks and the test clocks are logically exclusive, since
  they share the multiplexers but never run together.
- The APB registers see apb_clk and core_clk. Paths that meet the two clocks
  at those registers, or at the APB pins with the other clock's budget, are
  false.
- The handshake bounds apply only where apb_clk launches into core_clk or
  back, so that the same registers keep their hold checks on core_clk in
  capture.
- scan_en and test_mode are bounded to one shift period (40 ns) with a
  minimum of 0 ns, because the protocol waits a shift period after changing
  them.

Before the tree ``at_mean_arrival`` gives plain clock references. Source the
file again after the tree is built, with ``::clock_tree_built`` set to 1, so
that the port budgets take their reference pins.

Checks run
~~~~~~~~~~

``signoff run signoff/moco.toml --early`` was run on the flow's synthesized
netlist and on its floorplan database after scan replacement. Both passed lock,
sdc (40 items), constrained (33 items) and exceptions (3 items), with the
verdict SIGNOFF PARTIAL, which is the best that an early run gives. The chains
were not yet stitched, so the scan outputs' delays were not judged.

The whole ``signoff run`` on full pass 3 (``runs/full-3.rst``) passed sdc,
constrained, exceptions, clocks and crossings in all four modes, and missed
setup at the slow corner with maximum RC (-0.438 ns) and hold by up to -0.033
ns. Release 1.2 (run record *Release 1.2*), which repeated closing run 5 (run
record *Clock skew within core_clk*), passed every check in all four modes at
the three corners: setup +0.201 ns at the slow corner (capture) and hold +0.055
ns at the fast corner in func, capture and bist. In shift mode its hold figure
was +0.006 ns, at an antenna diode pin (in_data[114] to ANTENNA_92/A), because
the bound on the held inputs still ended at every pin that they reach. That
figure is only the input driver's delay into the diode's net.

With the bound ending at the registers, clock gates and macro pins (Modes and
case analysis), the timing checks were run again on closing run 5's database
with ``signoff run signoff/moco.toml --only timing -j 4 -D variant=c5 --out
build/signoff/shift-c5``. All 8 timing checks passed (corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions), and the shift
hold figure now belongs to a register at every corner. The figures before are
those of closing run 5's sign-off run.

========== ========= ========= =================================================
corner     before    after     worst end point after
========== ========= ========= =================================================
slow       +0.017 ns +0.211 ns ``u_mbist.bist_addr[31]$_DFF_PN0_/SCD``
typical    +0.010 ns +0.133 ns ``u_mbist.bist_addr[31]$_DFF_PN0_/SCD``
fast       +0.006 ns +0.068 ns ``u_readout.request_slot[0][1]$_DFF_P_/SCD``
========== ========= ========= =================================================

Closing run 7, whose sign-off figures were recorded with ``--record`` and
repeated by release 1.3, holds +0.065 ns in shift at the fast corner, at the
register ``u_readout.g_entry[1].entry_data[75]$_DFF_P_/SCD``, and +0.059 ns in
capture, the lowest hold figure of any mode.

Release 1.5 rebuilt every layer with a new clock tree (run record *Release
1.5*). Its release run passed every timing check in all four modes at the
three corners: setup +0.268 ns at the slow corner (capture), hold +0.069 ns
at the fast corner in func, capture and bist, and +0.070 ns in shift at a
register. The constraints themselves did not change. It timed 41,197 end
points, 3,198 of them excepted.

The held inputs' own worst hold is now +0.266 ns at the fast corner (in_data[112]
to ``u_writer.wr_data[112]$_DFF_P_/D``). At each corner the held inputs reach
the same 215 register and clock gate pins as before, with the same setup and
hold slack at each. Shift setup, output hold and pulse width, and every func,
capture and bist figure, are unchanged. The 12 diode pins have left the timed
end points (41,200 to 41,188) and the excepted ones (3,150 to 3,126). The
block's worst hold is now +0.055 ns, in capture at the fast corner.

Release 1.7 rebuilt every layer with the APB clock tree balanced in capture
as well as in shift (run record *Release 1.7*). Its release run passed every
timing check in all four modes at the three corners: setup +0.479 ns at the
slow corner, hold +0.075 ns at the fast corner in func, bist and shift and
+0.071 ns in capture, between ``u_regs.ack_rdata[27]`` and
``u_apb_bridge.prdata[27]``. The constraints themselves did not change. It
timed 41,241 end points, 3,210 of them excepted.
