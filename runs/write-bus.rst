Write bus and tie cells
=======================

Write bus
---------

Full pass 3 signed off with the writer's data registers driving up to
343 fF of write bus against the limit of 300 fF at the slow corner::

    moco:electrical:capacitance  u_writer.wr_data[115]$_DFF_P_/Q  300.0 limit  343.0 fF

Cause. Each bit of ``wr_data`` goes to the write-data register
(``macro_data``) of the three banks of one group, which stand side by side
along the strip, slots 0, 1 and 2 from the middle outward (specification,
Floorplan). A bit's net therefore spans the group, about 1,300 um, and the
writer's register sits at the group's inner end. Closing run 1 passed only
because the repairs, now at the corner RC (runs/corners.rst), added 124
buffers of their own choosing: the write path of its release database still
held a net of 1,907 um (``g_bank[11].u_bank.w_data[23]``, measured by
``flow/checks/write_bus.tcl``), which the ECO stage's slow-corner extraction
put at 297 fF of wire, the block's thinnest electrical margin.

Fix. ``flow/scripts/write_bus.tcl`` runs after global placement, before the
chains are stitched. For each of the 128 bits it takes off the buffers that
the timing-driven placement's repair put on the bit (132 in closing run 2),
places a ``sg13g2_buf_2`` (``WRITE_BUS_BUFFER``) beside each bank's
write-data register, and chains the three along the group: the writer
drives the slot-0 bank's buffer and its other loads (the correlator's sample
for rx 0, the next scan register), and each buffer drives its bank's
register and the next bank's buffer. The trunk from the writer across the
strip to the slot-0 bank gets repeaters of its own, evenly spaced on the
line between the two, no step longer than 400 um (``WRITE_BUS_STEP_UM``).
No hop of the bus is then longer than about a bank pitch, whatever the
later repairs do. The repeaters are named ``wbus_BANK_BIT`` and their output nets
``wbus_net_BANK_BIT``: a first try named the nets after their buffers, and
the ECO stage's SPEF reader then took the net's nodes ``wbus_3_4:12`` for
pins of the instance ``wbus_3_4`` and left 384 nets unannotated (STA-1652).
That run was stopped and rerun.

``flow/checks/write_bus.tcl``, one of the own checks, walks back from each
of the 384 write-data registers through buffers and delay cells to the
writer. It fails unless the register is fed from the right writer bit
through the repeaters of its own bank and of the banks before it, in order,
and no hop on the way, from a driver pin to the next pin of the path, is
longer than 600 um. On closing run 1's release database, which has no
repeaters, it failed as it should, with 539 faults::

    write_bus: FAIL, g_bank\[9\].u_bank.macro_data\[9\]$_DFF_P_ passes repeaters of banks {}, not {9 5 1}
    write_bus: 384 write-data registers, longest hop on the way 1037 um (net net14824), limit 600.0 um
    write_bus: FAIL, 539 faults

Closing run 2 (variant c2) had the repeaters in the groups but none on the
trunks yet. The check's first version, which measured each net's
half-perimeter, failed it on 45 registers, the three banks of 15 bits: 13
bits for nets from the writer to the slot-0 bank of up to 1,292 um
(``g_bank[10].u_bank.w_data[13]``), where the placer had left the writer's
register in the north middle and the slot-0 bank lay across the strip, and
2 bits of rx 0, whose writer net's box takes in the correlator's load
(``corr_sample[29]``, 900 um), which is not part of the bus. The trunk
repeaters above are the fix for the first; the check now measures hops
along the path, so that a load of the writer's register off the path is
not counted. Measured so, closing run 2 still fails, on 21 registers with
hops of up to 1,033 um, all on trunks::

    write_bus: FAIL, g_bank\[6\].u_bank.macro_data\[31\]$_DFF_P_: hop of 965 um on net g_bank\[10\].u_bank.w_data\[31\]
    write_bus: 384 write-data registers, longest hop on the way 1033 um (net g_bank\[10\].u_bank.w_data\[26\]), limit 600.0 um
    write_bus: FAIL, 21 faults

Tie cells
---------

Every register without a reset takes its reset pin from a tie cell of its
own (4,291 in closing run 2). After global placement and the move of the
read registers to their macro pins (runs/electrical.rst), closing run 1 had
1,028 of 4,283 tie cells more than 50 um from their register, all of them in
the banks, and the worst 835 um away
(``g_bank[11].u_bank.rdata[30]``). Such a net is a long wire that carries
nothing; one of 693 um read 183 fF extracted. read_registers.tcl had moved
the registers and left their tie cells behind, and the placer had not
pulled the other bank registers' tie cells along either.
``flow/scripts/tie_cells.tcl``, after write_bus.tcl, moves every tie cell
to the mean position of its loads before legalization.
