# Ilhabela-MOCO

Ilhabela-MOCO is the motion compensator of a TDM MIMO scanning radar. It
stores one TDM cycle of range bins for the 12 virtual channels of three
transmit slots and four receivers, measures the phase step between slots on
the two overlapping element pairs, tracks it with a second-order loop, and
streams the cycle out again, each slot rotated by its correction phase, to the
angle FFT. It is one flat block, `moco`, in IHP SG13G2 at 120 MHz, with 12
single-port SRAM macros and two rotator lanes.

![Routed layout](doc/routed.png)

Release 1.3 is commit 1b48480. `make release` from a clean checkout of that
commit, in one piece at 8 threads (00:45 to 02:28 UTC), ran the flow to GDS,
`signoff run signoff/moco.toml --release`, the project's own checks and `make
handoff`, and ended in **SIGNOFF PASS** (29 checks, the record check
included), with every own check passed and every hand-off view read back
(runs/release-1.3.rst). Release 1.3 adds 36 clusters of spare cells to the
base layers for later changes in metal alone, hand-off timing models with the
sign-off's on-chip variation, and a spare cell list among the views
(runs/spare-cells.rst). `signoff/pending` is empty. Release 1.2 (commit
ff877c9, runs/release-1.2.rst) stays buildable from its commit.

## Targets and results

Every figure comes from closing run 7 (variant c7, runs/spare-cells.rst),
which the release run repeated (runs/release-1.3.rst), unless the run column
names another.

| target | limit | result | run |
|---|---|---|---|
| throughput, cycles_per_beat x lanes | at most 4 | 2 x 2 = 4 | sign-off bench |
| correction latency | at most 111 cycles | 61 (104 after a sink stall), 63 with one lane | sign-off bench, `make lanes` (full pass 3, same RTL) |
| bench, coverage | all pass, 90% | 16 of 16 items, 99.70% lines, 99.13% branches | sign-off bench, coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| gate-level bench | all pass | 22 of 22 on both netlists | sign-off gatesim |
| cells | about 32,000 logic cells | 32,622 logic, 41,671 synthesized, 44,950 placed with 612 spares | sign-off size, `flow/checks/utilization.tcl` |
| outline | die at most 3,250,000 um2 | 3,804.00 x 854.28 um, 3,249,681 um2 | sign-off goals |
| utilization | 53% | 52.16% of 3,796.32 x 846.72 um | `flow/checks/utilization.tcl` |
| spare cells | every cell within about 200 um of a cluster | 36 clusters of 17, 612 cells, 7,838 um2; farthest cell 180.9 um | `flow/handoff/spare_cells.py` |
| setup, slow corner, max RC | 0 ns | +0.257 ns | sign-off slack |
| setup, typical and fast | 0 ns | +1.825 and +2.728 ns | sign-off slack |
| hold, func, capture and bist | 0 ns | +0.059 ns (fast corner) | sign-off slack |
| shift mode | 0 ns | setup +1.923 ns, hold +0.065 ns at a register | sign-off slack |
| slew, capacitance, fanout, port buffers | clean | clean | sign-off electrical |
| skew within core_clk, each shift group | 0.6 ns | 0.415 ns (macros 0.282 ns), 0.179 to 0.253 ns | `flow/checks/skew.tcl` |
| port registers against mean clock arrival | 0.5 ns | passed, port skew 0.135 ns (capture 0.226 ns) | sign-off clocks |
| hold buffer area | at most 8% | 2.32% | `flow/checks/hold_buffers.tcl` |
| power, workload | | 43.9 mW | sign-off power |
| static IR drop, workload | at most 1.6% | 0.37% | sign-off ir |
| static IR drop, shift at 1.25 x power | at most 2% | 0.26% VDD, 0.27% VSS | `flow/checks/shift_ir.tcl`, maps in doc/ir |
| static IR drop, workload at 1.25 x power | at most 2% | 0.44% VDD, 0.46% VSS | `flow/checks/shift_ir.tcl -mode func`, maps in doc/ir |
| routing, antenna, LVS, DRC | clean | 0 router faults, passed, passed, 0 markers | sign-off |
| scan chains | 8, within 5% | 8 x 538 to 540, shift and capture pass, 4,313 of 4,313 registers captured, spares on no chain | `tests/scan/run.sh` |
| memory test | passes, fault found | passes, both injected faults found | `tests/mbist/run.sh` |
| write bus | repeaters at each bank and on the trunks | passed | `flow/checks/write_bus.tcl` |
| hand-off views | read back | every view read back; late and early models within 2.2 ps of the flat block with 5% OCV | `make handoff` |
| metal-only change | base layers and placement kept | frozen check passed on a spare buffer joined into a live net, 4 nets rerouted; SIGNOFF PASS on the changed database (trial c7trial2 on closing run 7) | `make spare-trial` |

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
global placement with its floorplan, scan and spare cell check
(`flow/check_placed.py`), and `signoff run --early` on the placed database.
It takes about 12 minutes.

`make signoff` rebuilds the design from a clean checkout to GDS, runs
`signoff run signoff/moco.toml` and then the project's own checks (`make
checks`): utilization, hold buffer area, clock skew, the write-bus repeaters,
the scan and memory-test simulations on the final netlist, and the static
drop of the shift and functional workloads with their maps. `make release` runs the same with the
release bars (`--release`) and then `make handoff`, which builds the views
for chip integration into `build/handoff/VARIANT` and reads each one back
(`tests/handoff/run.sh`). At 8 threads release 1.3 took 67 minutes for the
flow, 13 for the sign-off run, 18 for the own checks and 6 for the views.
`make spare-trial VARIANT=NAME` joins a spare buffer into a live net on a
copy of that variant's routed database by its wires alone, routing the
changed nets in a scratch session that holds every other wire
(`flow/eco/spare_route.tcl`), and runs sign-off's frozen check with the base
layers and placement held (`signoff/spare_trial.toml`);
`make -f flow/eco/spare_trial.mk spare-trial-full SPARE_BASE=NAME` runs every
sign-off check on the trial's database, and `make wire-transfer-test
VARIANT=NAME` tests the transfer of the routed wires between sessions.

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
| setup and hold margin | the ECO repaired to the flow's margins (0.1 and 0.05 ns) and stopped, so sign-off's slack was what placement left above them | the ECO has margins of its own, 0.25 and 0.065 ns | runs/spare-cells.rst |

Open and weak points, none of them a sign-off item:

- The global route does not predict single setup endpoints within 0.1 ns.
  With the fitted layer RC it did on the run it was fitted to, but on later
  runs a weak driver on a long bus wire of the rotator lanes read up to
  0.8 ns optimistic; the ECO fixes it on the extraction. Closing run 6
  repaired every net above 60% of its capacitance limit at global route
  (`GRT_CAP_MARGIN`), and the worst setup endpoint still read 0.345 ns
  optimistic against the extraction of the same netlist, because the nets
  at fault carry less than 60% of their limit. A coupling term in the
  fitted layer capacitance was not tried. `make correlate` fails
  (runs/corners.rst).
- The skew within core_clk rose from 0.293 ns in release 1.2 to 0.415 ns
  (limit 0.6 ns). The spares moved the placement and the tree, and on this
  tree the placement estimate's clock error spreads over 0.295 ns, from
  east to west along the trunk (runs/spare-cells.rst).
- The kit's extra DRC rules are left out of sign-off, as a release leaves
  them out over 10,000 cells; a release run and the latch-up deck do not fit
  in one working session. What stands in is the sign-off command's own run of
  them apart, on release 1.3's GDS: all six decks found nothing, LU.c and
  LU.c1 included, the latch-up deck in 5 hours on one thread
  (runs/extra-rules.rst). Releases 1.1 and 1.2 were not run.
- The hand-off GDS has no transistor-level comparison with `moco_supply.v`.
  `flow/handoff/lvs_netlist.py` writes a SPICE netlist from it for the kit's
  LVS deck; a first deep-mode run on release 1.3's `moco.gds` had not ended
  at hand-in (runs/handoff-lvs.rst). Sign-off's LVS against the database
  passed.
- The block carries no fill, so the kit's density rules, which sign-off does
  not run, fail on every metal layer and Activ. The fill of the block's area
  is left to the chip (doc/integration.rst).
- The metal-only trial holds every other net as special wiring in a scratch
  session and reroutes only the changed nets and a neighbour that blocks
  them (4 nets on closing run 7's base, against 92 before). In the trial's
  own session the detailed router reads about 200 Metal1 spacing faults
  between clock nets and the rails on taking up a routed database, and would
  reroute about 85 clock nets; whether those faults are real was not shown,
  since the sign-off DRC of every final layout passed (runs/spare-cells.rst).
- The scan test's gate-opening loads drive in_valid high and out_ready low in
  capture. The capture values are predicted from the netlist's own D pins,
  so the logic itself is left to the equivalence check.
- Two mutants survive, as doc/verification.rst explains.
