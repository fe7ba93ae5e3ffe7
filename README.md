# Ilhabela-MOCO

Ilhabela-MOCO is the motion compensator of a TDM MIMO scanning radar. It
stores one TDM cycle of range bins for the 12 virtual channels of three
transmit slots and four receivers, measures the phase step between slots on
the two overlapping element pairs, tracks it with a second-order loop, and
streams the cycle out again, each slot rotated by its correction phase, to the
angle FFT. It is one flat block, `moco`, in IHP SG13G2 at 120 MHz, with 12
single-port SRAM macros and two rotator lanes.

![Routed layout](doc/routed.png)

Release 1.2 is commit ff877c9. `make release` from a clean checkout of that
commit, in one piece at 8 threads (16:13 to 18:04 UTC), ran the flow to GDS,
`signoff run signoff/moco.toml --release`, the project's own checks and `make
handoff`, and ended in **SIGNOFF PASS** (29 checks, the record check
included), with every own check passed and every hand-off view read back
(runs/release-1.2.rst). `signoff/pending` is empty. Release 1.2 differs from
release 1.1 (commit ae7a360, runs/release-1.1.rst) in the clock wire
resistance of the flow's placement estimate, which took the skew within
core_clk from 0.603 ns, which failed its own check, to 0.293 ns
(runs/clock-skew.rst).

## Targets and results

Every figure comes from the release 1.2 run (runs/release-1.2.rst), which
repeated closing run 5 (runs/clock-skew.rst), unless the run column names another.

| target | limit | result | run |
|---|---|---|---|
| throughput, cycles_per_beat x lanes | at most 4 | 2 x 2 = 4 | sign-off bench |
| correction latency | at most 111 cycles | 61 (104 after a sink stall), 63 with one lane | sign-off bench, `make lanes` (full pass 3, same RTL) |
| bench, coverage | all pass, 90% | 16 of 16 items, 99.70% lines, 99.13% branches | sign-off bench, coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| gate-level bench | all pass | 22 of 22 on both netlists | sign-off gatesim |
| cells | about 32,000 logic cells | 32,622 logic, 41,671 synthesized, 44,157 placed | sign-off size |
| outline | die at most 3,250,000 um2 | 3,804.00 x 854.28 um, 3,249,681 um2 | sign-off goals |
| utilization | 53% | 51.86% of 3,796.32 x 846.72 um | `flow/checks/utilization.tcl` |
| setup, slow corner, max RC | 0 ns | +0.201 ns | sign-off slack |
| setup, typical and fast | 0 ns | +1.784 and +2.692 ns | sign-off slack |
| hold, func, capture and bist | 0 ns | +0.055 ns (fast corner) | sign-off slack |
| shift mode | 0 ns | setup +2.220 ns, hold +0.006 ns on antenna-diode pins (+0.068 ns at the worst register in the hold report) | sign-off slack |
| slew, capacitance, fanout, port buffers | clean | clean | sign-off electrical |
| skew within core_clk, each shift group | 0.6 ns | 0.293 ns (macros 0.155 ns), 0.148 to 0.248 ns | `flow/checks/skew.tcl` |
| port registers against mean clock arrival | 0.5 ns | passed, port skew 0.091 ns | sign-off clocks |
| hold buffer area | at most 8% | 1.96% | `flow/checks/hold_buffers.tcl` |
| power, workload | | 43.3 mW | sign-off power |
| static IR drop, workload | at most 1.6% | 0.37% | sign-off ir |
| static IR drop, shift at 1.25 x power | at most 2% | 0.26% VDD, 0.27% VSS | `flow/checks/shift_ir.tcl`, maps in doc/ir |
| static IR drop, workload at 1.25 x power | at most 2% | 0.45% VDD, 0.45% VSS | `flow/checks/shift_ir.tcl -mode func`, maps in doc/ir |
| routing, antenna, LVS, DRC | clean | 0 router faults, passed, passed, 0 markers | sign-off |
| scan chains | 8, within 5% | 8 x 538 to 540, shift and capture pass, all 87 clock gates opened, 4,313 of 4,313 registers captured | `tests/scan/run.sh` |
| memory test | passes, fault found | passes, both injected faults found | `tests/mbist/run.sh` |
| write bus | repeaters at each bank and on the trunks | passed, longest hop 533 um | `flow/checks/write_bus.tcl` |
| hand-off views | read back | every view read back, 64 port arcs within 9 ps | `make handoff` |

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
| signoff/pending | open sign-off items with their figures and causes (empty at release 1.2) |

## Tools

You need the installed `signoff` command, which is the project's sign-off,
and OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator,
Icarus Verilog, KLayout, z3 (for the scan test's gate-opening loads), Python 3
and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a scratch
folder if you want the build outside the checkout.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, the four-state check, `signoff run
signoff/moco.toml --only lock,design,bench,coverage,mutants`, the flow through
global placement with its floorplan and scan check (`flow/check_placed.py`),
and `signoff run --early` on the placed database. It takes about 10 minutes.

`make signoff` rebuilds the design from a clean checkout to GDS, runs
`signoff run signoff/moco.toml` and then the project's own checks (`make
checks`): utilization, hold buffer area, clock skew, the write-bus repeaters,
the scan and memory-test simulations on the final netlist, and the static
drop of the shift and functional workloads with their maps. `make release` runs the same with the
release bars (`--release`) and then `make handoff`, which builds the views
for chip integration into `build/handoff/VARIANT` and reads each one back
(`tests/handoff/run.sh`). At 8 threads release 1.2 took 68 minutes for the
flow, 15 for the sign-off run, 24 for the own checks and 4 for the views.

Other targets: `make cases` regenerates the bench cases from the model,
`make bench`, `make mutants`, `make lanes` (one-lane latency), and the flow's
stages `make place`, `make cts`, `make route` and `make gds`. The flow stages
rerun when the content of their scripts or settings changes
(`flow/Makefile`), and `make -f flow/Makefile routed-picture` draws the
layout above. `make correlate` compares the global route's worst endpoints,
which the flow writes at that stage, with the sign-off run's
(`flow/checks/correlate.py`). `make layer-rc RC_VARIANT=NAME` fits the
flow's layer and wire RC (`flow/scripts/layer_rc.tcl`, a generated file) to
the kit's extraction of a routed run, and `flow/checks/route_endpoints.tcl`
with `flow/checks/compare_endpoints.py` compares the global route's estimate
with that extraction on one netlist (runs/corners.rst).
`flow/diagnose/clock_arrivals.tcl` writes core_clk's arrival at every pin of
the clock tree, estimated or extracted, and `flow/diagnose/compare_arrivals.py`
gives the estimate's error at the registers (runs/clock-skew.rst).

## Status

RTL freeze stands; no RTL change was made after it. The outline is fixed from
the measured cell area, as derived in the specification's Floorplan section:
core 3,796.32 x 846.72 um, die 3,804.00 x 854.28 um.

Closure fixed each class of miss of full pass 3 at its cause:

| class | cause | fix | record |
|---|---|---|---|
| setup, hold, slew, capacitance | the flow repaired at nominal RC, sign-off times 1.12 and 0.88 times the capacitance | every stage repairs at the corners' RC, timing-driven placement, setup margin 0.1 ns | runs/corners.rst |
| read data capacitance | read registers up to 275 um from A_DOUT | placed at their pins after global placement | runs/electrical.rst |
| scan ports | stitched after `buffer_ports` | buffered as they are stitched | runs/electrical.rst |
| fanout | tree root buffers of 16, buffer removal in repair | split in the tree stage, repair again in the ECO | runs/electrical.rst |
| TopVia1 | rail stacks and Metal5 connects laid offset arrays over each other | Metal5 straps between rails | runs/grid-vias.rst |
| ECO | in-session extraction re-encodes wires, the router reads them as diagonal (DRT-1010) | extraction in a child session, incremental route, two rounds | runs/eco-incremental.rst |
| estimate at global route | platform layer RC (Metal5 capacitance half the kit's extraction), 7.2 um route cells | layer RC fitted to the kit's extraction (`make layer-rc`) | runs/corners.rst |
| write bus | one net a bit across the strip and the group, up to 1,907 um | repeaters at each bank and on the trunks | runs/write-bus.rst |
| tie cells | up to 835 um from their registers | moved to their loads | runs/write-bus.rst |
| skew within core_clk | clock wire resistance of the placement estimate counted every via into each micron (2.31 ohm/um), so long clock wires read up to 0.4 ns slow and the balancer padded the wrong branches | clock wire resistance fitted with a via term (0.44 ohm/um) | runs/clock-skew.rst |

Open and weak points, none of them a sign-off item:

- The global route does not predict single setup endpoints within 0.1 ns.
  With the fitted layer RC it did on the run it was fitted to, but on the
  next two runs a weak register driving 1.2 mm of Metal5 read 0.7 to 0.8 ns
  optimistic; the ECO fixes it on the extraction. In closing run 5 the
  worst setup slack at global route was 0.26 ns optimistic against the
  extraction of the same netlist, with the same cause (a lane 0 sample
  register driving 255 fF), and within 0.071 ns of sign-off's after the
  ECO. Hold is predicted within 0.1 ns. `make correlate` fails
  (runs/corners.rst).
- Hold in shift mode reads +0.006 ns on antenna diode pins under the bound
  of the held inputs: the input driver's delay into the port's net, which
  cannot go below zero. On registers the shift hold report's worst is
  +0.068 ns (closing run 5).
- The kit's extra DRC rules are left out of sign-off, as a release leaves
  them out over 10,000 cells. Run apart on full pass 3's GDS, five of their
  six decks found nothing and the latch-up deck (LU.c, LU.c1) was stopped
  by the command's time-out after 180 minutes. On release 1.0's layout the
  same five decks found nothing and the latch-up deck was still running
  after more than seven hours at hand-in. The GDS of releases 1.1 and 1.2
  was not run (runs/extra-rules.rst).
- The block carries no fill, so the kit's density rules, which sign-off does
  not run, fail on every metal layer and Activ. The fill of the block's area
  is left to the chip (doc/integration.rst).
- The timing models carry no on-chip variation, and integration must time
  the boundary flat or derate them (doc/integration.rst).
- The scan test's gate-opening loads drive in_valid high and out_ready low in
  capture. The capture values are predicted from the netlist's own D pins,
  so the logic itself is left to the equivalence check.
- Two mutants survive, as doc/verification.rst explains.
