# Ilhabela-MOCO

Ilhabela-MOCO is the motion compensator of a TDM MIMO scanning radar. It
stores one TDM cycle of range bins for the 12 virtual channels of three
transmit slots and four receivers, measures the phase step between slots on
the two overlapping element pairs, tracks it with a second-order loop, and
streams the cycle out again, each slot rotated by its correction phase, to the
angle FFT. It is one flat block, `moco`, in IHP SG13G2 at 120 MHz, with 12
single-port SRAM macros and two rotator lanes.

![Routed layout](doc/routed.png)

Release 1.0 is commit c63aee5. `make release` from a clean checkout of that
commit, in one piece at 8 threads, ran the flow to GDS, `signoff run
signoff/moco.toml --release`, the project's own checks and `make handoff`,
and ended in **SIGNOFF PASS** with every own check and every hand-off view
read back (runs/release-1.0.rst). `signoff/pending` is empty.

## Targets and results

Every figure comes from the release run (runs/release-1.0.rst) unless the
run column names another.

| target | limit | result | run |
|---|---|---|---|
| throughput, cycles_per_beat x lanes | at most 4 | 2 x 2 = 4 | sign-off bench |
| correction latency | at most 111 cycles | 61 (104 after a sink stall), 63 with one lane | sign-off bench, `make lanes` (full pass 3, same RTL) |
| bench, coverage | all pass, 90% | 16 of 16 items, 99.70% lines, 99.13% branches | sign-off bench, coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| gate-level bench | all pass | 22 of 22 on both netlists | sign-off gatesim |
| cells | about 32,000 logic cells | 32,622 logic, 41,671 synthesized, 44,403 placed | sign-off size |
| outline | die at most 3,250,000 um2 | 3,804.00 x 854.28 um, 3,249,681 um2 | sign-off goals |
| utilization | 53% | 52.02% of 3,796.32 x 846.72 um | `flow/checks/utilization.tcl` |
| setup, slow corner, max RC | 0 ns | +0.140 ns | sign-off slack |
| setup, typical and fast | 0 ns | +1.918 and +2.766 ns | sign-off slack |
| hold, func, capture and bist | 0 ns | +0.046 ns (fast corner) | sign-off slack |
| shift mode | 0 ns | setup +1.678 ns, hold +0.007 ns (+0.046 ns on registers) | sign-off slack |
| slew, capacitance, fanout, port buffers | clean | clean | sign-off electrical |
| skew within core_clk, each shift group | 0.6 ns | 0.419, 0.184 to 0.271 ns | `flow/checks/skew.tcl` |
| port registers against mean clock arrival | 0.5 ns | passed, port skew 0.159 ns | sign-off clocks |
| hold buffer area | at most 8% | 3.07% | `flow/checks/hold_buffers.tcl` |
| power, workload | | 43.9 mW | sign-off power |
| static IR drop, workload | at most 1.6% | 0.37% | sign-off ir |
| static IR drop, shift at 1.25 x power | at most 2% | 0.27% VDD, 0.28% VSS | `flow/checks/shift_ir.tcl`, maps in doc/ir |
| static IR drop, workload at 1.25 x power | at most 2% | 0.45% VDD, 0.47% VSS | `flow/checks/shift_ir.tcl -mode func`, maps in doc/ir |
| routing, antenna, LVS, DRC | clean | 0 router faults, passed, passed, 0 markers | sign-off |
| scan chains | 8, within 5% | 8 x 539 to 540, shift and capture pass, all 86 clock gates opened, 4,313 of 4,313 registers captured | `tests/scan/run.sh` |
| memory test | passes, fault found | passes, both injected faults found | `tests/mbist/run.sh` |
| hand-off views | read back | every view read back, 64 port arcs within 10 ps | `make handoff` |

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
| signoff/pending | open sign-off items with their figures and causes (empty at release 1.0) |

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
(`tests/handoff/run.sh`). At 8 threads the flow takes about 80 minutes, the
sign-off run 14 and the own checks 20.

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

Open and weak points, none of them a sign-off item:

- The global route predicts the sign-off worst slack within 30 ps, but not
  single endpoints: 13 of the worst 20 setup and 12 of the worst 20 hold
  endpoints differ by more than 0.1 ns, the global route always on the
  pessimistic side. `flow/checks/correlate.py` fails on that part
  (runs/corners.rst).
- The write bus is not buffered by bank group. It passes at maximum RC
  because the repairs now see it, and it is the thinnest electrical margin.
- Hold in shift mode reads +0.007 ns on antenna diode pins under the bound
  of the held inputs; on registers it is +0.046 ns.
- The kit's extra DRC rules are left out of sign-off, as a release leaves
  them out over 10,000 cells. Run apart on full pass 3's GDS, five of their
  six decks found nothing and the latch-up deck (LU.c, LU.c1) was stopped
  by the command's time-out after 180 minutes. The run on the release
  layout had not finished (runs/extra-rules.rst).
- The block carries no fill, so the kit's density rules, which sign-off does
  not run, fail on every metal layer and Activ. The fill of the block's area
  is left to the chip (doc/integration.rst).
- The timing models carry no on-chip variation, and integration must time
  the boundary flat or derate them (doc/integration.rst).
- The scan test's gate-opening loads drive in_valid high and out_ready low in
  capture. The capture values are predicted from the netlist's own D pins,
  so the logic itself is left to the equivalence check.
- Two mutants survive, as doc/verification.rst explains.
