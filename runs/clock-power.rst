Clock power and skew
====================

Release 1.4's clock
-------------------

The figures below are release 1.4's final database (commit 414d8e4, the
release run of 2026-12-25 in runs/release-1.4.rst) with the activity of the
sign-off power run: the workload case on the final netlist, the typical
corner and the typical extraction. ``flow/diagnose/clock_power.tcl`` reads a
sign-off output folder as the power step reads it and checks that its
instances add up to sign-off's ``power_mw`` (43.8848 mW against 43.8848 mW).
The same script reads a flow database with the VCD of
``flow/checks/func_activity.sh`` on that database's own netlist, which is how
the trials below were judged. On release 1.4's final database, with the
tool's own extraction, that second form gave 43.728 mW in all and 17.086 mW
for the clock group, against sign-off's 43.885 mW and 17.086 mW.

Power by group
~~~~~~~~~~~~~~

============== ========= ===============================================
group          mW        what it holds
============== ========= ===============================================
clock          17.086    clock buffers, clock gates, clock multiplexers,
                         balance chains and the nets that they drive
sequential     10.303    registers, their clock pins' internal power
                         included
combinational  11.208    logic and repair buffers
macro           5.130    the 12 SRAM banks
total          43.728    sign-off: 43.885 (clock_power_mw 17.086)
============== ========= ===============================================

The clock group is 39% of the power, as the sign-off power run of release
1.2 had it.

The clock network
~~~~~~~~~~~~~~~~~

Every cell of the network, walked from the three clock ports, with each
cell counted once (``clock_power.py``). Switching power is split by the
driven nets' wire and pin capacitance.

============== ==================== ====== ======== ========= ====== ======
part           cell                 count  internal switching wire   pins
============== ==================== ====== ======== ========= ====== ======
branch         sg13g2_buf_16          671    5.333     2.297  0.849  1.448
leaf           sg13g2_buf_16          947    3.836     1.107  0.600  0.507
balance chain  sg13g2_buf_16          179    2.048     0.819  0.425  0.394
balance chain  sg13g2_buf_2            96    0.186     0.221  0.041  0.180
balance chain  sg13g2_dlygate4sd*      79    0.288     0.136  0.020  0.116
trunk          sg13g2_buf_16           12    0.211     0.155  0.118  0.037
clock gate     sg13g2_slgcp_1          92    0.273     0.044  0.003  0.039
multiplexer    sg13g2_mux2_2           10    0.027     0.038  0.029  0.009
test_clk tree  sg13g2_buf_16           10    0.087     0.036  0.020  0.015
all                                  2096   12.290     4.853  2.105  2.748
============== ==================== ====== ======== ========= ====== ======

(mW; the trunk is the part from the core_clk pin to the four group
multiplexers.) The tree builder used one cell, sg13g2_buf_16, at every level
("Root buffer is sg13g2_buf_16", "Sink buffer is sg13g2_buf_16" in the
clock-tree log): with no buffer list it takes the root buffer throughout.
Its internal power is 72% of the group, and its 17 fF inputs are most of
the pin capacitance that the branches switch. A leaf buffer drives 4.2
clock pins on average (947 leaves for 4,338 pins), and the leaves sit 18
to 27 levels below the port, 23 to 26 for 93% of them. The clock
balancer's chains end in a sg13g2_buf_16 each (179 of them, 2.9 mW).

Of the clock pins themselves, the registers' internal power with only the
clock toggling (every other pin held still at its workload duty) is 4.795 mW
of their 9.220 mW, and the macros' is 4.841 mW of 5.128 mW (``clock_power.tcl``
with CLOCK_POWER_CLOCK_PINS=1 on the sign-off folder). Both are outside the
clock group. The register clock pins' own capacitance takes 0.62 mW of the
group's switching power.

The tree
~~~~~~~~

core_clk's arrival at the slow corner, from the sign-off run's slow
extraction (``flow/diagnose/clock_arrivals.tcl``), along the strip:

============== ====== ======= ======= =======
x (um)         pins   first   mean    last
============== ====== ======= ======= =======
0 to 400       180    3.616   3.930   4.050
400 to 800     500    3.668   3.948   4.044
800 to 1200    724    3.699   3.962   4.122
1200 to 1600   535    3.775   3.929   4.056
1600 to 2000   704    3.748   3.880   4.056
2000 to 2400   830    3.735   3.828   4.032
2400 to 2800   346    3.424   3.838   3.956
2800 to 3200   226    3.486   3.827   3.958
3200 to 3600   153    3.450   3.727   3.782
3600 to 4000   30     3.695   3.698   3.703
============== ====== ======= ======= =======

(ns, macros included.) The mean falls by 0.2 ns from west to east. The own
skew check (``flow/checks/skew.tcl``, the tool's extraction) gives 0.415 ns
at the registers in func, from 3.607 ns to 4.021 ns, and the group
multiplexers' inputs at 1.058 to 1.165 ns. In capture, with the APB
bridge's 90 registers on core_clk through their own multiplexer, the skew is
0.447 ns (3.606 to 4.054 ns), which no earlier run measured. The 0.415 ns
is the balancer's spread on the placement estimate (0.23 ns at the tree
stage of the same run) plus the estimate's error, which grows along the
long clock wires (runs/clock-skew.rst, runs/spare-cells.rst).

Gating
~~~~~~

91% of the core_clk clock pins (3,962 of 4,338) are behind one of 88 clock
gates. Enable duty is the fraction of the workload with the gate's enable
high, and pulses the fraction of core_clk edges that pass.

============== ===== ========== ================ ================
unit           gates registers  enable duty      pulses per cycle
============== ===== ========== ================ ================
banks (12)     36    1,752      0.136 to 0.408   0.136 to 0.408
u_correlator   8     934        0.001 to 0.544   0.001 to 0.544
u_readout      21    3,456      0.000 to 0.816   0.000 to 0.816
u_regs         9     706        0.000 to 0.001   0.000 to 0.001
u_tracker      11    754        0.001 to 0.027   0.001 to 0.027
u_writer       2     304        0.408            0.408
u_mbist        1     18         0.000            0.000
============== ===== ========== ================ ================

(The register counts of a unit count a register once for each gate on its
path, and three of the readout's gates are repair copies named clone_*.)
No gate passes 90% or more of the edges, so no gate is a merge candidate.
The registers behind no gate:

============== ========== ======================== ======================
unit           registers  changing in <10% of      mean changes per cycle
                          cycles
============== ========== ======================== ======================
u_mbist        94         92                       0.016
u_apb_bridge   87         87                       0.000
u_readout      39         32                       0.147
u_correlator   32         26                       0.103
u_tracker      31         31                       0.001
banks (12)     72         36                       0.068 to 0.227
u_writer       8          4                        0.420
u_regs         8          8                        0.001
reset sync     4          4                        0.000
============== ========== ======================== ======================

The APB bridge's registers are on apb_clk in func; they count here because
core_clk reaches them in capture. The ungated registers are 9% of the clock
pins and their leaf buffers a like share of the tree's power, so more gating
could save well under 1 mW. The tree's own buffers are where the power is.

Targets
-------

Fixed from the figures above before the first trial, against sign-off's
figures of release 1.4:

======================================= ====================== ==============
figure                                  release 1.4            release 1.5
======================================= ====================== ==============
clock group (sign-off clock_power_mw)   17.086 mW              12.814 mW
total power (sign-off power_mw)         43.885 mW              39.613 mW
core_clk skew at registers, func        0.415 ns               0.293 ns
core_clk skew at registers, capture     0.447 ns               0.293 ns
core_clk skew at macros                 0.282 ns               0.282 ns
shift group skew, worst                 0.253 ns               0.253 ns
core_clk insertion, slow (models)       3.07 to 3.94 ns        below
setup, slow                             +0.257 ns              +0.25 ns
hold, func, capture, bist               +0.059 ns              +0.059 ns
shift hold at a register                +0.065 ns              +0.065 ns
hold buffer area                        2.32%                  reported
======================================= ====================== ==============

The total's target is release 1.4's total less a quarter of its clock group
(43.885 - 4.271 mW).
