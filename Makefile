# Ilhabela-MOCO

export TMPDIR := /tmp
JOBS ?= 8
FLOW = $(MAKE) -f flow/Makefile NUM_CORES=$(JOBS) FLOW_VARIANT=$(VARIANT)
SIGNOFF = signoff run signoff/moco.toml -j $(JOBS)
VARIANT ?= base
RESULTS = build/flow/results/ihp-sg13g2/moco/$(VARIANT)
PLACED = $(RESULTS)/3_3_place_gp.odb
FINAL = $(RESULTS)/6_final.odb

.PHONY: cases model-test bench mutants lanes xcheck synth floorplan place cts route gds reports ci-flow early ci checks signoff release

# reference model and bench cases
cases:
	python3 model/make_cases.py

model-test:
	python3 model/moco_model.py --self-test

# function checks of the sign-off command
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

# one-lane workload run, for its latency
lanes:
	tests/lanes/run.sh

# four-state check after reset
xcheck:
	tests/xcheck/run.sh

# physical flow
synth floorplan place cts route gds reports ci-flow:
	$(FLOW) $@

early: ci-flow
	$(SIGNOFF) --early $(PLACED) --out build/signoff/early

# CI: function, flow through global placement, constraints and floorplan checks
ci: model-test xcheck
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(FLOW) ci-flow
	$(SIGNOFF) --early $(PLACED) --out build/signoff/early

# own checks on the final database and netlist
checks:
	flow/checks/utilization.tcl $(FINAL)
	flow/checks/hold_buffers.tcl $(FINAL)
	flow/checks/skew.tcl $(FINAL)
	tests/scan/run.sh $(FINAL)
	tests/mbist/run.sh $(FINAL)
	flow/checks/shift_ir.tcl $(FINAL) -activity build/gate/scan/shift.vcd -maps build/checks/maps
	flow/checks/func_activity.sh $(FINAL) build/checks/func
	flow/checks/shift_ir.tcl $(FINAL) -mode func -activity build/checks/func/func.vcd -maps build/checks/maps

# Whole flow to GDS from a clean checkout, the sign-off command and the own
# checks. Both verdicts are reported before the target fails. RELEASE=1
# holds the run to the release bars.
signoff:
	$(FLOW) gds
	status=0; \
	$(SIGNOFF) $(if $(RELEASE),--release) -D variant=$(VARIANT) --out build/signoff/full || status=1; \
	$(MAKE) -k checks VARIANT=$(VARIANT) || status=1; \
	exit $$status

# Release: the whole sign-off run with the release bars, then the hand-off
# views from the same database
release:
	status=0; \
	$(MAKE) signoff RELEASE=1 VARIANT=$(VARIANT) || status=1; \
	$(MAKE) -j 4 handoff VARIANT=$(VARIANT) || status=1; \
	exit $$status
include flow/handoff/handoff.mk
