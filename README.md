# Ilhabela-MOCO

Ilhabela-MOCO is the motion compensator of a TDM MIMO scanning radar. It
stores one TDM cycle of range bins for the 12 virtual channels of three
transmit slots and four receivers, measures the phase step between slots on
the two overlapping element pairs, tracks it with a second-order loop, and
streams the cycle out again, each slot rotated by its correction phase, to the
angle FFT. It is one flat block, `moco`, in IHP SG13G2 at 120 MHz, with 12
single-port SRAM macros and two rotator lanes.

![Routed layout](doc/routed.png)

The block is **not signed off**. Full pass 3, after RTL freeze, reaches GDS
through every stage, and `signoff run signoff/moco.toml` ends in SIGNOFF OPEN:
27 checks pass, and drc, slack and electrical miss on slow-corner setup and
hold, slew and capacitance, unbuffered scan ports and TopVia1 rules in the
grid, each listed in `signoff/pending` (see Status).

## Targets and results

Unless the run column says otherwise, a figure comes from full pass 3
(`runs/full-3.rst`, flow of commit 2104088) and its sign-off run
(`signoff run signoff/moco.toml`, build/signoff/full) or `make checks`.

| target | limit | result | run |
|---|---|---|---|
| throughput, cycles_per_beat x lanes | at most 4 | 2 x 2 = 4 | sign-off bench |
| correction latency | at most 111 cycles | 61 (104 after a sink stall), 63 with one lane | sign-off bench, `make lanes` |
| bench, coverage | all pass, 90% | 16 of 16 items, 99.70% lines, 99.13% branches | sign-off bench, coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| gate-level bench | all pass | 22 of 22 on both netlists | sign-off gatesim |
| cells | about 32,000 logic cells | 32,622 logic, 41,671 synthesized, 44,750 placed | sign-off size, placement |
| utilization | 53% | 52.23% of 3,796.32 x 846.72 um | `flow/checks/utilization.tcl` |
| setup, slow corner, max RC | 0 ns | **-0.438 ns**, 97 endpoints | sign-off slack |
| setup, typical and fast | 0 ns | +1.747 and +2.667 ns | sign-off slack |
| hold, all corners | 0 ns | **-0.033 ns**, up to 15 endpoints | sign-off slack |
| shift mode | 0 ns | setup +1.685, hold +0.013 ns | sign-off slack |
| skew within core_clk, each shift group | 0.6 ns | 0.598, 0.220 to 0.329 ns | `flow/checks/skew.tcl` |
| port registers against mean clock arrival | 0.5 ns | passed | sign-off clocks |
| hold buffer area | at most 8% | 2.20% | `flow/checks/hold_buffers.tcl` |
| power, workload | | 43.5 mW | sign-off power |
| static IR drop, workload | at most 1.6% | 0.38% | sign-off ir |
| static IR drop, shift at 1.25 x power | at most 2% | 0.27% VDD, 0.28% VSS | `flow/checks/shift_ir.tcl`, maps in doc/ir |
| static IR drop, workload at 1.25 x power | at most 2% | 0.45% VDD, 0.48% VSS | `flow/checks/shift_ir.tcl -mode func`, maps in doc/ir |
| routing, antenna, LVS | clean | 0 router faults, passed, passed | sign-off |
| DRC | clean | **300 TopVia1 faults** | sign-off drc |
| scan chains | 8, within 5% | 8 x 538 to 540, shift and capture pass | `tests/scan/run.sh` |
| memory test | passes, fault found | passes, both injected faults found | `tests/mbist/run.sh` |

## Documents

| document | content |
|---|---|
| doc/specification.rst | function, arithmetic to the bit, schedule, clocks, resets, modes, floorplan |
| doc/interface.rst | ports, registers, and the outcome where requests meet |
| doc/integration.rst | views, supply, clocks, software, memory test and scan test |
| doc/constraints.rst | the constraints of each mode and their budgets |
| doc/verification.rst | reference model, bench cases, testbench runs, survivors |
| doc/design_review.rst | the review table DR-1 to DR-13 |
| runs/ | the run table and a record of each run that decided something |
| signoff/pending | every open sign-off item, with its figure and cause |

## Tools

You need the installed `signoff` command, which is the project's sign-off,
and OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.
Make `build/` a link to a scratch folder if you want the build outside the
checkout.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, the four-state check, `signoff run
signoff/moco.toml --only lock,design,bench,coverage,mutants`, the flow through
global placement with its floorplan and scan check (`flow/check_placed.py`),
and `signoff run --early` on the placed database. It takes about 5 minutes.

`make signoff` rebuilds the design from a clean checkout to GDS, runs
`signoff run signoff/moco.toml` and then the project's own checks (`make
checks`): utilization, hold buffer area, clock skew, the scan and memory-test
simulations on the final netlist, and the static drop of the shift and
functional workloads with their maps. The whole target was not run from a
clean checkout in one piece; its stages were run as recorded in runs/.

Other targets: `make cases` regenerates the bench cases from the model,
`make bench`, `make mutants`, `make lanes` (one-lane latency), and the flow's
stages `make place`, `make cts`, `make route` and `make gds`. The flow stages
rerun when the content of their scripts or settings changes
(`flow/Makefile`), and `make -f flow/Makefile routed-picture` draws the
layout above.

## Status

RTL freeze is declared at the commit that adds this section. The last RTL
change holds the macros' A_MEN and A_BIST_MEN low while scan_en is high, after
the scan simulation saw the arrays accessed at random in shift. From here an
RTL change needs a reason from a report, a review or a failing test. The
outline is fixed from the measured cell area, as derived in the
specification's Floorplan section: core 3,796.32 x 846.72 um, die 3,804.00 x
854.28 um.

Closed: the specification and review table, the model, the RTL at size, the
bench with mutants and coverage (in CI), the constraints of the four modes,
and the flow to GDS with clock balancing, macro clock taps, antenna repair
and an ECO stage. Sign-off passes lock, design, size, structure, equiv, rtl,
crossings, placement, macros, grid, routing, antenna, power, IR, LVS,
parasitics, corners, clocks, constrained, exceptions, sdc, gatesim, bench,
coverage, mutants, goals and record (runs/signoff.csv). The own checks pass.

Open, each in `signoff/pending`:

- Setup at the slow corner with maximum RC is -0.438 ns and hold -0.033 ns.
  The flow closes on nominal parasitics, and its ECO stage, which repairs at
  the corners' RC, rebuilds every route and made setup worse (-1.631 ns), so
  its result was rejected (runs/full-3.rst).
- Slew and capacitance at the slow corner: the writer's data registers drive
  up to 343 fF of write bus against 300 fF.
- Eight scan ports reach a register with no buffer, since the chains are
  stitched after the port buffers are placed.
- 300 TopVia1 faults (width and space) where the grid's TopMetal1 straps cross
  Metal5 near the east end.
- The kit's extra DRC rules are left out, as a release leaves them out for a
  design of this size. On full pass 2, three of their five decks found
  nothing and two had not finished after 90 minutes.
