# Ilhabela-MOCO

Ilhabela-MOCO is the motion compensator of a TDM MIMO scanning radar. It
stores one TDM cycle of range bins for the 12 virtual channels of three
transmit slots and four receivers, measures the phase step between slots on
the two overlapping element pairs, tracks it with a second-order loop, and
streams the cycle out again, each slot rotated by its correction phase, to the
angle FFT. It is one flat block, `moco`, in IHP SG13G2 at 120 MHz, with 12
single-port SRAM macros and two rotator lanes.

![Placed layout](doc/placed.png)

The block is **not signed off**. This release meets the placement target.
Clock tree, routing, GDS and the whole sign-off run are still open (see
Status).

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput, cycles_per_beat x lanes | at most 4 | 2 x 2 = 4 | bench workload, signoff --only bench, commit a4f5893 |
| correction latency | at most 111 cycles | 61 (104 after a sink stall) | bench workload and stall, this commit |
| bench runs | all pass | 11 of 11 | bench, this commit |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff --only mutants, commit before the transport stage |
| coverage | 90% lines and branches | 99.5% lines, 98.8% branches | bench author's run, commit a4f5893 |
| standard cells | about 32,000 | 32,124 (synthesis, no ABC buffers), 41,392 placed | runs/synth-lanes.rst, runs/place-3.rst (commit 556f58b) |
| slow-corner setup after placement | about -0.42 ns | -0.048 ns (5 endpoints) | runs/place-3.rst (commit 556f58b) |
| utilization after placement | at most 53% | 48.9% of 3,803 x 847 um | runs/place-3.rst (commit 556f58b) |
| scan chains | 8, within 5% | 8 x 538 to 540 (0.4%) | runs/place-3.rst (commit 556f58b) |
| hold, IR drop, skew, DRC, LVS, GDS | specification's limits | not run | |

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
signoff/moco.toml --only lock,design,bench,mutants`, the flow through global
placement with its floorplan and scan check (`flow/check_placed.py`), and
`signoff run --early` on the placed database.

Other targets: `make cases` regenerates the bench cases from the model,
`make bench`, `make mutants`, `make place` (through detailed placement),
`make reports` (timing, utilization, chains and the layout picture) and
`make signoff` (the whole flow and the whole sign-off run).

## Status

Closed: the specification, interface and integration notes, the design
review table, the bit-exact model and its cases, the full RTL at size with
LANES = 2 set from the first synthesis, the self-checking bench with mutants,
the four-state check, the constraints of the four modes, and the flow through
detailed placement on the designed floorplan with scan stitched by position.

The slow-corner setup after placement is -0.048 ns, within the target of
about -0.42 ns, since the placement stage repairs setup (runs/place-3.rst).
Runs 1 and 2 missed it by about 4 ns on the readout's slot and lane
selection (runs/place-1.rst).

Open: the clock tree, routing, GDS, the whole
`signoff run` and the scan and memory-test simulations on the final netlist
are not built yet. `signoff/pending` lists the open items. The figures come
from the commit that adds this README, unless the table names another.

