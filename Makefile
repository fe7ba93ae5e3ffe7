# Ilhabela-MOCO

export TMPDIR := /tmp
JOBS ?= 8
FLOW = $(MAKE) -f flow/Makefile NUM_CORES=$(JOBS)
SIGNOFF = signoff run signoff/moco.toml -j $(JOBS)
PLACED = build/flow/results/ihp-sg13g2/moco/base/3_3_place_gp.odb

.PHONY: cases model-test bench mutants lanes xcheck synth floorplan place reports ci-flow early ci signoff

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
synth floorplan place reports ci-flow:
	$(FLOW) $@

early: ci-flow
	$(SIGNOFF) --early $(PLACED) --out build/signoff/early

# CI: function, flow through global placement, constraints and floorplan checks
ci: model-test xcheck
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/function
	$(FLOW) ci-flow
	$(SIGNOFF) --early $(PLACED) --out build/signoff/early

# whole sign-off from a clean checkout
signoff:
	$(FLOW) place reports
	$(SIGNOFF)
