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
