LVS of the hand-off GDS against the supply netlist
==================================================

Sign-off's LVS extracts the final GDS and compares every pin with the
database, and passed on release 1.3 (run record *Release 1.3*). The hand-off
test has not compared ``moco.gds`` with ``moco_supply.v`` at transistor level,
and this record gives the first try, after release 1.3.

``flow/handoff/lvs_netlist.py`` writes a SPICE netlist from
``moco_supply.v``: the top subcircuit moco with one pin for each port bit,
each cell's pins in the order of the kit's CDL (``sg13g2_stdcell.cdl`` and the
SRAM's ``RM_IHPSG13_1P_512x32_c2_bm_bist.cdl``, included by their path, not
copied), the SRAM's bus pins split MSB first onto its ``NAME<i>`` pins, and
the eight scan-out assignments joined. On release 1.3's views::

    lvs_netlist: 44962 instances, 392 port bits, 8 joined nets, 612 open pins; wrote moco.cir

The open pins are outputs that the netlist leaves unconnected (the spare
gates' among them), each on a net of its own. The script stops on what it
does not read; it was seen to stop on a cell with no CDL (the SRAM's left
out) and on a pin that the cell does not have (``A_CLK`` renamed)::

    lvs_netlist: cell RM_IHPSG13_1P_512x32_c2_bm_bist is in no CDL file
    lvs_netlist: g_bank[0].u_bank.u_sram.u_macro: RM_IHPSG13_1P_512x32_c2_bm_bist has no pin A_CLOCK

The kit's LVS runner then ran in its deep mode, apart from sign-off and the
release, on release 1.3's ``moco.gds`` (the release clone's views)::

    $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/lvs/run_lvs.py --layout=moco.gds \
      --netlist=moco.cir --run_dir=run --topcell=moco --run_mode=deep

It started at 05:45 UTC on one thread. It logged the extraction of the ESD
devices at 06:01 and nothing after that, and had not ended at hand-in
(08:55 UTC, after 190 minutes). So the hand-off GDS still has no transistor-level comparison with
``moco_supply.v``; what stands is sign-off's LVS against the database, from
which ``moco_supply.v`` is written, and the hand-off test's read-back of the
supply netlist.

Release 1.5
-----------

The same run was started on release 1.5's layout, the hand-off views of
trial t8, whose GDS equals the release's on every layer (run record
*Release 1.5*). ``lvs_netlist.py`` wrote 45,428 instances, 392 port bits, 8
joined nets and 468 open pins. The kit's runner in deep mode ran from 20:14:27
to 23:36:23 UTC on 2026-12-25 (12,116 s, one thread) and, for the first
time, to its end::

    | Status           | FAIL                                                         |
    | Outcome          | Comparison mode: FAIL (netlists do not match).               |

It logged nothing between the ESD devices (20:26) and the comparison
(23:35), which is why the earlier run looked stalled. ``flow/handoff/lvs_xref.py``
read the cross-reference of the run's database (``moco.lvsdb``)::

    lvs_xref: circuit pairs by status {'Skipped': 2, 'Match': 79, 'NoMatch': 1}

Every standard cell and every sub-cell of the SRAM matched but one. The SRAM's
dummy delay cell ``RSC_IHPSG13_CDLYX1_DUMMY`` does not match: its layout
extracts the Metal1 resistor between A and Z as ``res_metal1``, while the
kit's CDL of the macro gives it as ``R0 Z A lvsres``. The deck therefore
skipped the SRAM (``RM_IHPSG13_1P_512x32_c2_bm_bist``) and with it the top
cell ``moco``, so the block's own connections were not compared. The fault
lies between two views of the kit, not in the block. A netlist that maps the
CDL's ``lvsres`` to the deck's device, or a deck run with the SRAM as a black
box, would let the top be compared; neither was tried. Sign-off's LVS
against the database passed on the same layout.
