Closing run 1
=============

Run c1 (variant c1) took the frozen RTL from synthesis to GDS with the flow
of commits 31d24b2 to a276327: the grid with Metal5 straps between rails,
repair at the corners' RC, timing-driven placement, a setup margin of
0.1 ns, read registers at their pins, buffered scan ports, clock fanout
splitting in the tree stage and the incremental ECO in two rounds. It ran at
8 threads. Its stages were started as the scripts were finished, so it is not
the closing run from a clean checkout. Its sign-off run gave the figures
that runs/signoff.csv records.

===================== ============== ============== ===========================
stage                 setup (ns)     hold (ns)      notes
===================== ============== ============== ===========================
placement, repaired   +0.280         not timed      timing driven, +3.4% area
tree, repaired        +0.023         +0.046         832 hold buffers, spread
                                                    0.269 ns, 2 buffers split
global route          +0.109         +0.045         0 overflow
detailed route        +0.474         -0.055         0 violations, 18.5 min
ECO round 1           +0.138         +0.050         148 cells, 288 nets,
                                                    2 slew misses, 14 min
ECO round 2           +0.140         +0.050         4 cells, 7 nets, 0 slew
                                                    and capacitance misses
===================== ============== ============== ===========================

Every figure is at the corners' RC, setup at the slow and hold at the fast
corner, from the flow's own timing (global route by estimate, later stages
by extraction).

The first sign-off run, on the database after one ECO round
(build/signoff/c1), passed everything but the two slew misses, the stale
pending rows and the record::

    FAIL  electrical   33 of 39 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst g_bank[6].u_bank.u_sram.u_macro/A_BIST_EN 1.269 ns (at most 1)
    FAIL  record       17 of 19 items passed
            fail setup_slack_ns: 0.13838, recorded as -0.43839 (within 0.167)

The second ECO round fixed the slew. Hold in shift mode reads +0.007 ns, but
its worst endpoints are antenna diode pins on input ports, under the shift
constraints' bound from the held inputs, so the figure is the wire delay
from the pin to the diode. The worst register-to-register hold in shift is
+0.046 ns.

Own checks on the final database: utilization 52.02%, hold buffers 3.07% of
the cell area, skew within core_clk 0.419 ns (0.414 before the ECO).

No RTL change was made. The slow corner's worst path now runs from the
readout's lane_sin register through four fanout buffers (3.4 ns of 7.2 ns)
into a lane's Booth rows and carry-save tree, 33 cells, and meets with
+0.14 ns. Wire and fanout are nearly half of it, and the repair at the
corners' RC closed it, so the register stage that the latency budget would
allow was not needed.
