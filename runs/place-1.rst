Placement runs 1 and 2
======================

Run 1 (commit a4f5893 RTL, flow of commit 7c0fe1e and later, variant base)
and run 2 (commit with the readout transport stage, variant fix1) went from
synthesis through detailed placement with ``make -f flow/Makefile place
reports``. Timing is the slow corner (1.08 V, 125 C) with 5% OCV, ideal
clocks and placement parasitics, func.sdc (``flow/scripts/report_placed.tcl``).

===== ======== ========= ============ ===================== ============ ==============
run   WNS ns   TNS ns    endpoints    standard cells, um2   utilization  chains
===== ======== ========= ============ ===================== ============ ==============
1     -4.164   -380.2    299          40,239 / 575,698      47.6%        8 x 474-475
2     -4.384   -558.7    327          41,386 / 617,018      48.9%        8 x 538-540
===== ======== ========= ============ ===================== ============ ==============

Run 1: 296 of the 299 failing endpoints were the lane input registers of
``u_readout``, fed through the slot and lane selection from bank read
registers up to half the strip away. The path's own lines show the cause:
the selection register drives the 384-bit multiplexer through chains of
``sg13g2_buf_1`` with slews of 1.0 to 2.2 ns (``fanout6752``, ``fanout6615``)
and one ``a22oi_1`` driving 0.17 pF to the lane register (1.72 ns).

Run 2 added a transport register stage so that the selection starts from
local registers. It did not help: the worst path still starts at
``feed_slot`` and ends at ``g_lane[0].sample``, -4.38 ns, 17 cells, with the
same weak buffer chains. The placer spreads the transport registers towards
the banks, so the select still fans out across the die, and the flow runs no
timing repair before the clock tree. The slow-corner target of about -0.42 ns
is not met. The next step is to bound the select's fanout (a copy of the
select register per receive channel) and to run repair_timing at placement.
Nothing after detailed placement was run.
