Slew, capacitance, fanout and port buffers
==========================================

Full pass 3 signed off with two slew and 30 capacitance misses at the slow
corner and eight scan ports without a buffer::

    moco:electrical:capacitance  u_writer.wr_data[115]$_DFF_P_/Q  300.0 limit  343.0 fF
    moco:electrical:capacitance  g_bank[10].u_bank.u_sram.u_macro/A_DOUT[31]  64.0 limit  77.9 fF
    moco:electrical:slew         bank 9 A_DIN[30] 0.680 ns against 0.595 ns
    moco:electrical:port_buffers 8 scan ports reach a register with no buffer

Causes and fixes
----------------

Write bus and slew. The repairs estimated the nets at nominal
capacitance, and sign-off extracts them at 1.12 times that. The writer's
data nets run from the north middle to one bank group each, up to 1.9 mm
with the scan neighbour, and passed the repair's 15% margin at nominal RC
while missing the limit at maximum RC. With the corner RC of
``flow/scripts/corner_rc.tcl`` every repair now sees the slow corner's
capacitance (runs/corners.rst). No explicit buffer tree by bank group was
built. In closing run 1 the repair left the write bus unbuffered, and it
passes sign-off with every pin under its limit (the worst capacitance at
the slow corner is 253 fF, on a read register's Q). The bus is the block's
longest signal net, and this margin is the thinnest electrical one.

Read data. The placer left each bank's read registers up to 275 um from
their A_DOUT pins, sometimes behind a repair buffer, while the macro's
output may drive 64 fF. ``flow/scripts/read_registers.tcl`` moves every
register on an A_DOUT net to its pin, just outside the 20 um halo, after
global placement and before stitching, and fails when a pin has other
loads. In closing run 1 the 384 registers sat a mean 34 um and at most
54 um from their pins after legalization (from 50 to 275 um before).

Scan ports. ``buffer_ports`` runs before the chains exist, when scan_in is
unread and scan_out is tied, so it passed over them. ``scan_stitch.tcl`` now
inserts a ``sg13g2_buf_1`` (``SCAN_PORT_BUFFER``) inside the core beside each
of the 16 scan ports as it connects them, and the chain checks trace through
the buffers.

Fanout. The kit's fanout limit of 8 binds clocks too. The tree builder made
root buffers with 16 sinks on two correlator clocks, and the setup repair's
buffer removal merged loads up to a fanout of 12. ``clock_fanout.tcl``
splits clock buffers in the tree stage, and the ECO repairs the design rules
again after its setup repair.

ECO slew. One ECO round left two macro A_BIST_EN pins at 1.269 ns against
1 ns. The repair had added a buf_1 to drive their 700 um net, and it sees no
parasitics on nets it creates, so it took that net as short. The ECO now
runs twice: the second round sees the routed, extracted net and repaired it
with four cells and seven rerouted nets.

Figures
-------

===================================== ============ =========================
figure                                full pass 3  closing run 1
===================================== ============ =========================
capacitance misses (slow corner)      30           0
slew misses                           2            2 after one ECO round,
                                                   0 after two
scan ports without a buffer           8            0
A_DOUT load distance, worst           275 um       54 um
===================================== ============ =========================

The sign-off figures of the closing run are in the README.
