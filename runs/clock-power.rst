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

Trials
------

Each trial ran from the placement of variant n0, the flow of release 1.4 on
release 1.4's RTL at 4 threads (2026-12-25, 14:48 to 15:40 UTC), and
changed only the clock-tree stage and what follows, with the scripts of the
work tree that led to commit b2194c4 and the settings on the command line.
t7 is that commit's flow as committed. Power is
``clock_power.tcl`` with the workload's VCD on each database's own netlist
(``func_activity.sh``), on the placement estimate after the tree stage and
on the global route's estimate after global route. On n0 the global route's
figures were 16.902 mW for the clock group and 43.152 mW in all, against
17.086 mW and 43.885 mW that sign-off gave release 1.4, whose flow n0
repeats: the estimate reads about 1% low on the clock and 2% low in all.
Insertion delay and spread are the clock balancer's own, on the placement
estimate at the slow corner, and are not taken as skew (see below). Setup
and hold are the global route's worst endpoints after its repair.

===== =========================================== ============ ============ ============== ========= ==========
trial change                                      clock, tree  clock, GRT   core_clk after  setup,    hold,
\                                                 (total) mW   (total) mW   balance, ns    GRT ns    GRT ns
===== =========================================== ============ ============ ============== ========= ==========
n0    release 1.4's flow                          17.203       16.902       3.690 to 3.921 +0.263    +0.049
                                                  (43.591)     (43.152)     (0.231)
t1    buffer list sg13g2_buf_2, 4, 8 (root        11.475       11.185       4.027 to 4.483 +0.111    +0.050
      buf_16, tree buf_8, leaf clusters buf_4);   (37.837)     (37.405)     (0.456)
      balance chains end in buf_4, buf_8 at
      macros
t2    t1 with buffers every 300 um in place of    11.298       not run      3.144 to 3.582 not run   not run
      100 um                                      (37.657)                  (0.438)
t3    t2 with up to three balance passes          not run      not run      3.632 to 3.980 +0.225    +0.050
                                                                            (0.347)
t4    t3 with each chain ahead of the branch's    11.516       11.242       3.211 to 3.414 +0.152    +0.048
      own buffer or gate                          (37.878)     (37.468)     (0.202)
t5    t4 with every clock buffer sized to 20 fF   stopped      stopped      3.927 to 4.093 stopped   stopped
      per unit of drive, no dummy loads                                     (0.166)
t6    t5 at 40 fF per unit of drive               stopped      stopped      3.034 to 5.092 stopped   stopped
                                                                            before balance
t7    t4 with only the leaves sized at 23 fF per  see below    6.701        3.205 to 3.358 +0.184    +0.050
      unit of drive, no dummy loads                            (32.829)     (0.153)
===== =========================================== ============ ============ ============== ========= ==========

What each trial showed and what the next one changed:

- n0 repeats release 1.4's tree: sg13g2_buf_16 throughout, leaves 18 to 27
  levels deep.
- t1 gave the tree builder a buffer list. The clock group fell by a third,
  but the builder still took buf_16 at the ends of its trees (514 leaf
  buffers), and the smaller branch buffers made the raw tree slower (2.42 to
  4.30 ns before balancing), which the balancer left at 0.456 ns: its chains
  end in a buffer that drives the branch's loads more slowly than the stage
  it replaced.
- t2 spaced the buffers at 300 um. The leaves rose to 12 to 18 levels below
  the port and the raw tree's latest register came 0.94 ns earlier (3.36 ns).
- t3 repeated the balancer's pass on the new arrivals. Each pass overshot
  again, so the latest register rose by 0.2 ns a pass and the spread stayed
  at 0.35 ns, with 732 cells.
- t4 puts each chain ahead of the branch's own driver, so a chain drives
  one pin at its cells' own delays and the branch keeps its driver. Three
  passes ended at 0.202 ns, with the latest register at 3.414 ns.
- t5 sized every clock buffer to its load. The raw tree's latest register
  moved from 3.36 to 4.05 ns, since every level got slower, and the run
  stopped at the end of the tree stage on a variable that the sizing script
  shared with the flow's own (since kept in a procedure of its own). t6, at
  twice the load per drive, put the latest register at 5.09 ns and was
  stopped.
- t7 sizes the leaves alone, since a leaf adds its delay once while an upper
  level adds it to every path below, and drops the tree builder's dummy
  loads. Of 1,272 clock buffers, 943 became buf_2. The raw tree came out
  faster than t4's (1.97 to 3.32 ns), since the leaves' inputs load the
  levels above less, and the clock group fell to 6.70 mW at global route.

Routed trees
~~~~~~~~~~~~

The estimate at the tree stage does not predict the routed spread: t4's
balancer ended at 0.202 ns and its routed tree read 0.372 ns, t7's 0.153 ns
and 0.423 ns (the ECO's slow-corner extraction of ``5_2_drt``, over the
4,224 func registers). An error of 0.17 to 0.27 ns is more than the
0.05 ns within which the estimate would have to predict the routed skew,
so skew and insertion delay are judged on routed extractions only, and no
trial is chosen on the estimate's spread.

The routed database's ECO therefore balances again
(``flow/scripts/clock_rebalance.tcl``, in its first round, before the timing
repair): the same balancer on the extracted arrivals, one pass, with the
chains ahead of each early branch's driver. On closing run 7's routed
database it took the spread from 0.435 to 0.193 ns with 145 cells, and two
more passes reached only 0.172 ns while raising the latest register by
0.09 ns, so one pass is kept.

Both routed trials ran through the flow's own ECO (margins +0.26 and +0.075
ns) to the final database. Skew is ``flow/checks/skew.tcl`` (the tool's
extraction, slow corner), power ``clock_power.tcl`` on the final database
with its own workload VCD and the tool's extraction.

================================= ================= ================= ===================
figure                            release 1.4       t4                t7
================================= ================= ================= ===================
routed spread before / after the  0.435 / 0.193     0.372 / 0.184     0.423 / 0.151
ECO's balancing (ns)              (closing run 7)
cells the ECO's balancing added   145               231               411
ECO result, setup / hold (ns)     +0.257 / +0.065   +0.301 / +0.069   +0.413 / +0.075
core_clk skew, func registers     0.415             0.243             0.188
core_clk skew, capture registers  0.447             0.261             0.198
core_clk skew, macros             0.282             0.189             0.265
shift groups                      0.179 to 0.253    0.177 to 0.213    0.125 to 0.170
core_clk insertion, func, slow    3.607 to 4.021    3.248 to 3.491    3.274 to 3.462
clock group (mW)                  17.086            11.827            7.320
total (mW)                        43.728            38.416            33.822
================================= ================= ================= ===================

(Release 1.4's column is its final database measured the same way; its
routed-spread row is the ECO's balancing tried in a scratch session on
closing run 7's ``5_2_drt``, whose tree release 1.4 has.) t7 meets every
target on these figures and became release 1.5's flow.

Release 1.5's candidate
-----------------------

A first ``make release`` repeated t7 byte for byte and showed that its ECO
had timed the port budgets against a stale reference pin, so sign-off read
hold +0.052 ns where the target is +0.059 ns (runs/release-1.5.rst,
doc/design_review.rst DR-20). Trial t8 is t7's routed database
(``5_2_drt``) taken through the fixed ECO and the rest of the flow
(2026-12-25, 18:38 to 19:03 UTC), which is what the next release run will
build. Its tree is t7's; the ECO added 483 and 24 cells in its two rounds,
against 471 and 33.

The clock network after the change (``clock_power.py`` on t8's final
database with its own workload VCD and the tool's extraction):

============== ==================== ====== ======== =========
part           cell                 count  internal switching
============== ==================== ====== ======== =========
leaf           sg13g2_buf_2 to 16     976    0.648     1.150
branch         sg13g2_buf_2 to 16     295    1.271     1.112
trunk          sg13g2_buf_8, buf_16     6    0.081     0.131
balance chain  sg13g2_buf_2          1174    1.097     0.421
balance chain  sg13g2_buf_4, buf_8     56    0.306     0.324
balance chain  sg13g2_dlygate4sd*      95    0.367     0.063
clock gate     sg13g2_slgcp_1          91    0.269     0.040
multiplexer    sg13g2_mux2_2           10    0.027     0.024
test_clk tree  sg13g2_buf_2 to 16      10    0.039     0.027
all                                  2713    4.104     3.291
============== ==================== ====== ======== =========

(mW.) The leaves sit 12 to 22 levels below the port, 18 to 19 for 80% of
them. The balance chains are now about a third of the group (2.58 mW of the
rows above). Their cause is taken apart in *Where the balance chains come
from*, below, which also corrects an earlier reading of it. The
registers' and macros' own clock-pin power was not taken apart again for t8.

Sign-off on t8 (``signoff run signoff/moco.toml -D variant=t8 --only
slack,clocks,electrical,power,ir``, 19:03 to 19:12 UTC, every item passed)
and the own skew check, against the targets:

======================================= ============== ============== =========
figure                                  release 1.4    t8             target
======================================= ============== ============== =========
clock group (clock_power_mw)            17.086 mW      7.320 mW       12.814 mW
total power (power_mw)                  43.885 mW      33.987 mW      39.613 mW
core_clk skew at registers, func        0.415 ns       0.188 ns       0.293 ns
core_clk skew at registers, capture     0.447 ns       0.198 ns       0.293 ns
core_clk skew at macros                 0.282 ns       0.265 ns       0.282 ns
shift groups                            0.179 to       0.125 to       0.253 ns
                                        0.253 ns       0.169 ns
core_clk insertion, slow, skew check    3.607 to       3.274 to       below
                                        4.021 ns       3.462 ns
setup, slow                             +0.257 ns      +0.268 ns      +0.25 ns
hold, func, capture, bist (fast)        +0.059 ns      +0.069 ns      +0.059 ns
hold, shift (fast)                      +0.065 ns      +0.070 ns      +0.065 ns
static IR drop                          0.37%          0.31%          1.6%
======================================= ============== ============== =========

The clock group is 57% below release 1.4's and the total 23% below. In the
integration notes' terms, the hand-off models of t8 (``make
handoff-tables VARIANT=t8``, 19:40 UTC) give core_clk an insertion delay of
2.58 to 3.31 ns at the slow corner, mean 3.30 ns, against release 1.4's
3.07 to 3.94 ns, mean 3.70 ns; 1.60 to 2.10 ns at typical and 1.06 to 1.40
ns at fast.

The rest of the release's checks on t8
--------------------------------------

``signoff run signoff/moco.toml -D variant=t8 --record -j 8`` (19:14 to
19:28 UTC) passed 27 checks, lock, bench, coverage, mutants, gatesim, equiv,
rtl, routing, antenna, slack, clocks, power and ir among them, and wrote its
17 main figures to ``runs/signoff.csv`` for the release run to compare with
(the record check is not applicable in a recording run). Its drc and lvs
checks stopped with an error, because the variant's GDS had not been
written yet; they ran again on the GDS in a run of their own (below).

``make -k checks VARIANT=t8``: utilization 50.474% (limit 53%), hold buffers
2.20% of the standard-cell area (release 1.4: 2.32%), skew in func, capture
and shift as above, the write bus, scan (chains of 538 to 540, every
register captured), the memory test and the shift workload's drop passed.

``make spare-trial VARIANT=t8`` joined spare_c24_buf0 into net ``_14207_``
(12.1 um from pin to pin) on a copy of t8's routed database and its frozen
check passed: 0 changes to the base layers, 0 to the placement.
``signoff run signoff/moco.toml -D variant=t8 --only drc,lvs -j 8``
(19:29 to 19:39 UTC) passed both once the GDS was written, and ``make
equiv14 VARIANT=t8`` proved t8's final netlist equivalent to release 1.4's
synthesized RTL. ``make handoff VARIANT=t8`` read every view back, with the
396 port arcs of the models within 10 ps of the flat block. Every
spare cell is free again in t8, 612 in 36 clusters, and the farthest cell is
183.1 um from a cluster's free spares (limit 200 um). The full trial then
ran on t8's trial database with ``--record``::

    signoff run signoff/spare_trial.toml -D variant=t8trial -D base=t8 -j 4 --record \
        --out build/signoff/spare-trial-t8-record

from 22:05:21 to 22:24:08 UTC and ended in SIGNOFF PASS, 30 passed (frozen
among them), so the ``spare_trial`` rows of ``runs/signoff.csv`` now hold
release 1.5's base: setup +0.268 ns, hold +0.069 ns, 33.99 mW, the same as
the block's own rows.

The layout picture of t8 is that of release 1.5, ``doc/routed.png`` (the two are equal byte for byte).

Where the balance chains come from
----------------------------------

An earlier version of this record gave the chains' cause as gated branches
1.3 ns deeper than the free ones. That figure was the whole raw tree's
spread in t7's tree-stage log, on the placement estimate, and not a gap
between gated and free branches. The chains were measured on t8's final
database (equal to release 1.5's) with ``flow/diagnose/clock_chains.tcl``,
``clock_gate_slack.tcl`` and ``clock_chains.py`` (skew.tcl's session: slow
corner, func constraints with their 5% derate, the final SPEF), from 23:14:26
to 23:14:51 UTC on 2026-12-25, with the power of each cell taken from the
``clock_power.tcl`` table of the same database (workload activity, typical
corner). A chain cell is one that the balancer named (``clkbalance_*`` at the
tree stage, ``clkrebalance_*`` in the ECO), and a pin's raw arrival is its
arrival less the chain delay on its path. The walk reproduces skew.tcl's
figures (4,224 registers, 3.274 to 3.462 ns).

A gated register's raw path is 0.526 ns longer than a free one's on
average, not 1.3 ns. The gate's clock pin sits as deep as the free registers
(its raw arrival is 0.094 ns earlier on average), the gate adds 0.218 ns
(0.138 to 0.479 ns, by its load), and its subtree adds 0.403 ns (two to
five levels). Four large gates of the readout and correlator set the latest
raw arrival (2.947 ns).

========================================= ===== ================ ========
chain position                            cells passes 1/2/ECO   mW
========================================= ===== ================ ========
ahead of free registers only              264   192 / 33 / 39    1.208
inside a gate's subtree                   856   312 / 237 / 307  0.526
ahead of macros only                      30    0 / 30 / 0       0.253
ahead of gates only                       63    29 / 9 / 25      0.216
ahead of branches of mixed sinks          92    47 / 7 / 38      0.344
all on core_clk                           1,305 580 / 316 / 409  2.547
========================================= ===== ================ ========

The 20 chain cells of the APB tree add 0.031 mW. The 262 free registers
(94 in u_mbist, 48 in the banks, the rest in the other units and the reset
synchronizers) hang on 75 leaf nets of 3.5 registers each, and each carries
1.33 ns of chain on average, so 264 full-rate cells serve 6% of the
registers and take half the chain power. The 856 cells inside the gates'
subtrees run at the gated rate (0.39 edges a cycle against 2.0) and cost
little each, but they are most of the chain delay (97.7 of 177.6 ns): every
balancing pass adds cells toward the latest arrival of the moment, and none
removes any. One pass of the balancer's own rule applied to the measured raw
tree needs 53.6 ns of chain on the register paths, against 174.3 ns in
place.

Three changes follow from this for a later tree, none of them built or
tried:

- Put the free registers behind gates on load enables that the RTL already
  has, in full clusters. The model gives 0.4 to 1.0 mW net. It is an RTL
  change and takes a review row and the equivalence with release 1.4's
  netlist. The reset synchronizers and the gates' own enable registers stay
  free.
- Feed each gate from one or two levels higher in its group's tree, as the
  flow already does for the macros' clock pins: 0.26 to 0.94 mW on the
  model. The gates' enables have 2.652 ns of setup slack at least (func,
  slow corner) to give up.
- Balance once against a fixed target, and let the ECO's pass take chain
  cells off late branches before it adds any. The gap to one pass is up to
  1.06 mW.

The model converts chain delay to power linearly (about 24 uW a
nanosecond at the full rate) and ignores the chains' load on the tree above
them, added wire, fanout splits and routing. Only func at the slow corner was
measured.

Release 1.5
-----------

``make release`` from a clean clone of commit f984e03 at 4 threads
(19:57:41 to 21:47:20 UTC on 2026-12-25, runs/release-1.5.rst) gave the
same final DEF and netlist as t8, and its sign-off run, with the release
bars, read every figure of t8's record run again: 33.987 mW in all, 7.320 mW
for the clock group, setup +0.268 ns and hold +0.069 ns. Its own checks gave
the same skew (0.188 ns in func, 0.198 ns in capture, 0.265 ns at the macros,
0.125 to 0.169 ns in the shift groups), and its hand-off models the same
insertion delays. Every target of this record is met by the release.
