Hand-off views, development build
=================================

Run handoff-dev built the hand-off views from the final database of full
pass 3 (variant base) and read them back. The scripts were those of
``flow/handoff`` and ``tests/handoff`` on top of commit cd252da, not yet
committed. The fragment ``flow/handoff/handoff.mk`` was read beside the root
Makefile, which is the same as the one ``include`` line that it was waiting
for::

    make -f Makefile -f flow/handoff/handoff.mk handoff VARIANT=base -j 4

It took 3 minutes 30 seconds on four threads, 79 seconds of them for the
read-back, and ended in ``handoff-test: PASS``. The figures are development
figures. The integration notes now give those of closing run 1 (variant c1).

What the writers got wrong
--------------------------

``write_abstract_lef -bloat_occupied_layers`` wrote the outline, the 390
signal pins on their layers and the 12 TopMetal1 taps exactly as the database
has them, but its single obstruction per layer stopped at x = 3,802 um, 2 um
short of the east edge, and covered every pin. It also wrote the three clock
pins as signals and gave no antenna areas. ``flow/handoff/abstract.py`` checks
the outline and every pin shape against the database, then rebuilds the
obstructions over the whole outline with one routing pitch cut out around each
pin, marks the clock pins and adds the gate and diffusion areas of the cells
on each pin's net. OpenROAD's pin access, run on the block in a test top,
found all 390 pins reachable with either abstract (1,170 access points), so
the cut-outs are not needed by this router. They keep the TopMetal1 taps open
for TopVia2 and follow the usual form of an abstract.

``write_timing_model`` wrote VDD and VSS as signal inputs and gave the cell
area without the closing semicolon (``area : 3108082.000``). The models now
declare both as supply pins under a voltage map and give the outline's area.

The first shift model held three arcs only, test_clk's insertion and
test_phase. The shift clocks are generated clocks on the divider's gate
outputs, and a model attaches an arc only to a clock created on a port. The
shift models are therefore written with the shift clocks left out, so that
the group registers take test_clk through their gates, and the integration
notes tell the top to apply the multicycle of 4 that the divider provides.

Sourcing a mode's SDC at each corner chose a different reference register for
every port budget (for core_clk in func: ``u_writer.wr_data[75]`` at slow,
``u_regs.threshold[4]`` at typical, ``u_readout.g_lane[0].sample[6]`` at fast).
The twelve SDCs differ in those names only, and one is kept for each mode and
corner.

The flow's ``6_final.v`` leaves out the 127 antenna diodes. The hand-off
netlists keep them and leave out only the fill cells.

============================== ================================== ===================================
item                           as written by the tool             hand-off view
============================== ================================== ===================================
obstruction extent             0 to 3,802 um, 6 layers            0 to 3,804 um, 6 layers
pins under an obstruction      390 of 390                         none, 403 rectangles
clock pins                     USE SIGNAL                         USE CLOCK
antenna areas on pins          none                               390 pins
VDD, VSS in the models         signal inputs                      pg_pin, voltage_map
model area                     3,108,082 um2, no semicolon        3,249,681.12 um2
arcs of moco_shift_slow.lib    3 timing groups                    195 setup, 186 clock-to-output
============================== ================================== ===================================

Read-back
---------

``tests/handoff/run.sh`` read every view with the tool that uses it::

    layout: moco 3804.00 x 854.28 um at (0.00, 0.00), 12 x RM_IHPSG13_1P_512x32_c2_bm_bist, abstract 3804.00 x 854.28 um
    abstract: 108 pins on the west edge on Metal3
    abstract: 141 pins on the north edge on Metal2
    abstract: 141 pins on the south edge on Metal2
    abstract: core_clk, apb_clk and test_clk are clock pins
    abstract: VDD taps on TopMetal1 at 1897 north, 1897 south, 3165 north, 3165 south, 629 north, 629 south
    abstract: obstruction on TopMetal1 covers 99.953% of the outline, from (0.0, 0.0) to (3804.0, 854.28)
    abstract: TopMetal2 free
    abstract: moco_shift_slow.lib with 390 signal pins, the LEF with 390
    abstract: moco.v's ports linked to 390 pins of the macro
    handoff-test: moco_shift_slow.lib, pin access 1170 access points, no pin without one, no warning
    supply: 44774 POWER pins on VDD
    supply: 44762 GROUND pins on VSS
    timing: moco_slow.spef, 152 unannotated drivers (152 without a load), 0 partially annotated
    scan: 8 chains, 4313 registers found in moco.v

Each timing model is read with the abstract in a session of its own. Read
into one session, the models of different modes drew STA-1111 warnings,
because OpenSTA took the second cell ``moco`` as another corner of the first
and found their arcs different.

Before copying, ``flow/handoff/gds.py`` found the SRAM cell in ``6_final.gds``
identical to the kit's, placed 12 times, and no shape on TopVia2 or TopMetal2.
The three SPEFs are byte for byte the same as sign-off's final parasitics
apart from the date line. In every SPEF the only drivers without parasitics
are the 151 dummy loads of the clock tree, whose outputs are open, and the
unread apb_penable, so every net with a load is annotated.

Each of the twelve SDCs was read into a fresh session with ``moco.v`` and the
SPEF of its corner without a single STA warning. The worst slack that it gives
equals sign-off's figure in every mode and corner:

======== ==================== ==================== ====================
mode     slow setup, hold ns  typical setup, hold  fast setup, hold
======== ==================== ==================== ====================
func     -0.4381, -0.0044     1.7469, -0.0216      2.6675, -0.0329
shift    1.6852, 0.0343       4.1980, 0.0199       4.3899, 0.0126
capture  -0.4384, -0.0044     1.7458, -0.0216      2.6661, -0.0329
bist     -0.4381, -0.0044     1.7469, -0.0216      2.6675, -0.0329
======== ==================== ==================== ====================

The script was seen to fail on a copy of the views with four faults put in
(``build/handoff/bad``): the writer's own abstract, a reference pin renamed in
``func_slow.sdc``, one loaded net taken out of ``moco_typ.spef`` and one
register renamed in ``scan_chains.txt``::

    abstract: FAIL, core_clk is USE SIGNAL
    abstract: FAIL, obstruction on Metal1 leaves part of the outline open
    [WARNING STA-0363] pin 'u_writer.wr_data_missing$_DFF_P_/CLK' not found.
    handoff-test: FAIL in func_slow, 2 warnings after the SDC, log build/handoff/bad/test/timing_func_slow.log
    timing: FAIL, loaded nets without parasitics: _43095_/Y
    scan: FAIL, chain 0: no register u_apb_bridge.prdata_missing[18]$_DFF_PN0_
    handoff-test: FAIL in abstract_moco_func_slow.lib ... timing_func_slow timing_func_typ timing_shift_typ timing_capture_typ timing_bist_typ scan (73 s)

Port arcs against the block
---------------------------

``tests/handoff/port_arcs.tcl`` times chosen ports of each interface at the
slow corner twice: through the model inside a one-instance top, and flat from
``moco.v``, the slow SPEF and the model's own constraints, first without and
then with sign-off's 5% on-chip variation. Each port gets an input or output
delay of 0 against its clock and no uncertainty, so that the slack gives the
arc. The table takes the worse of the rising and falling edges. Setup and hold
are the requirement at the pin against the clock edge at the clock pin, and
clock to output is at 10 fF. Times are in ns and differences in ps. The shift
ports are timed against test_clk, as the shift model folds the shift clocks
into it.

============= ======== ====================== ====== ====== ============ ========= ===========
port          clock    arc                    model  flat   model - flat flat, OCV model - OCV
============= ======== ====================== ====== ====== ============ ========= ===========
in_data[5]    core_clk setup                  -2.230 -2.230 0.0          -2.029    -201
in_data[5]    core_clk hold                   2.360  2.360  0.0          2.560     -200
in_valid      core_clk setup                  -0.993 -0.993 0.0          -0.729    -264
in_valid      core_clk hold                   2.239  2.239  0.0          2.463     -224
out_ready     core_clk setup                  0.378  0.378  0.0          0.573     -195
out_ready     core_clk hold                   2.293  2.293  0.0          2.485     -193
in_ready      core_clk clock to output, late  4.160  4.160  -0.3         4.368     -208
in_ready      core_clk clock to output, early 4.131  4.126  +5.6         3.919     +212
out_data[5]   core_clk clock to output, late  3.915  3.915  -0.3         4.111     -196
out_data[5]   core_clk clock to output, early 3.910  3.902  +7.7         3.707     +203
out_valid     core_clk clock to output, late  3.979  3.980  -0.5         4.179     -199
out_valid     core_clk clock to output, early 3.939  3.932  +7.4         3.735     +204
apb_paddr[2]  apb_clk  setup                  -0.959 -0.959 0.0          -0.768    -191
apb_paddr[2]  apb_clk  hold                   1.207  1.207  0.0          1.391     -185
apb_pwdata[3] apb_clk  setup                  -0.999 -0.999 0.0          -0.809    -190
apb_pwdata[3] apb_clk  hold                   1.121  1.121  0.0          1.310     -189
apb_prdata[7] apb_clk  clock to output, late  3.118  3.118  -0.4         3.274     -156
apb_prdata[7] apb_clk  clock to output, early 3.107  3.103  +3.2         2.948     +158
apb_pready    apb_clk  clock to output, late  3.108  3.108  -0.3         3.264     -156
apb_pready    apb_clk  clock to output, early 3.099  3.096  +3.2         2.941     +158
scan_in[0]    test_clk setup                  -1.963 -1.963 0.0          -1.787    -176
scan_in[0]    test_clk hold                   2.096  2.096  0.0          2.271     -175
scan_in[3]    test_clk setup                  -2.220 -2.220 0.0          -1.999    -221
scan_in[3]    test_clk hold                   2.333  2.333  0.0          2.555     -222
scan_in[6]    test_clk setup                  -2.971 -2.971 0.0          -2.787    -184
scan_in[6]    test_clk hold                   3.085  3.085  0.0          3.269     -184
scan_out[1]   test_clk clock to output, late  3.577  3.579  -1.0         3.757     -180
scan_out[1]   test_clk clock to output, early 3.557  3.555  +2.0         3.377     +180
scan_out[7]   test_clk clock to output, late  4.359  4.365  -6.3         4.583     -225
scan_out[7]   test_clk clock to output, early 4.348  4.352  -4.3         4.135     +213
test_phase    test_clk clock to output, late  1.024  1.024  0.0          1.076     -51
test_phase    test_clk clock to output, early 0.970  0.970  0.0          0.922     +49
============= ======== ====================== ====== ====== ============ ========= ===========

On the same terms the model agrees with the flat block to within 8 ps. The
check fails beyond 10 ps on setup, hold and the latest clock to output. The
setup and hold arcs agree to 0.1 ps. The model's earliest clock to output is
its latest one, up to 7.7 ps later than the flat block's, which flatters hold
at the receiving registers. The largest difference on the latest clock to
output, 6.3 ps early in the model on scan_out[7], was not traced to its cause.
Against the block with on-chip variation, as sign-off times it, the model is
0.05 to 0.26 ns optimistic on every arc, because the clock reaches the
registers 3 to 4 ns after the pin and 5% of that is left out.

Not checked
-----------

- The hand-off netlist with supply pins was linked, not compared with the
  layout. LVS of ``moco.gds`` against ``moco_supply.v`` was not run; sign-off's
  LVS of the same database passed.
- The layout was not run through DRC again. Sign-off's 300 TopVia1 faults
  stood on that database. The grid change in *Grid TopVia1 faults* removed
  them, and sign-off's drc passed in closing run 1 (variant c1).
- The capture and bist models were read back and their pins checked, but no
  arc of theirs was compared with the flat block.
- The scan description was checked against the chains traced in ``moco.v``
  and each register looked up in the netlist. No simulation read the file
  itself.
- No top-level run used the views. Pin access was found on the block alone in
  a test top, and no route or antenna check was run across the edge.
- The drop maps were copied from ``make checks`` of full pass 3 (written
  01:40 to 01:48, after the database at 01:30), not redrawn.
