# Ilhabela-MOCO

export TMPDIR := /tmp
JOBS ?= 8
FLOW = $(MAKE) -f flow/Makefile NUM_CORES=$(JOBS) FLOW_VARIANT=$(VARIANT)
SIGNOFF = signoff run signoff/moco.toml -j $(JOBS)
VARIANT ?= base
RESULTS = build/flow/results/ihp-sg13g2/moco/$(VARIANT)
PLACED = $(RESULTS)/3_3_place_gp.odb
FINAL = $(RESULTS)/6_final.odb

.PHONY: antenna-deck cases model-test bench mutants apb-mutants handshake handshake-mutants lanes xcheck synth floorplan place cts route gds reports ci-flow early ci checks signoff release layer-rc correlate spare-trial wire-transfer-test spacing-test equiv14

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

# the bench against mutants of the APB bridge's phase qualification
apb-mutants:
	tests/apb/mutants.sh

# the APB handshake against core and APB resets, and mutants that it must catch
handshake:
	tests/handshake/run.sh

handshake-mutants:
	tests/handshake/mutants.sh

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
ci: model-test xcheck handshake handshake-mutants
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(FLOW) ci-flow
	$(SIGNOFF) --early $(PLACED) --out build/signoff/early

# Fit the flow's layer and wire RC (flow/scripts/layer_rc.tcl) to the kit's
# extraction of a routed run: global-route lengths of 5_1_grt, routed lengths
# of 5_2_drt and the ECO stage's slow-corner extraction of 5_2_drt
RC_VARIANT ?= c1
RC_RESULTS = build/flow/results/ihp-sg13g2/moco/$(RC_VARIANT)
layer-rc:
	mkdir -p build/layer_rc
	GLOBAL_DB=$(RC_RESULTS)/5_1_grt.odb GLOBAL_GUIDES=$(RC_RESULTS)/route.guide GLOBAL_OUT=build/layer_rc/$(RC_VARIANT)_global.tsv \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 openroad -exit -no_init flow/scripts/global_lengths.tcl
	openroad -python -no_init flow/scripts/wire_lengths.py $(RC_RESULTS)/5_2_drt.odb build/layer_rc/$(RC_VARIANT)_routed.tsv
	python3 flow/scripts/fit_layer_rc.py build/layer_rc/$(RC_VARIANT)_routed.tsv build/layer_rc/$(RC_VARIANT)_global.tsv \
	  $(RC_RESULTS)/5_2_drt_slow.spef $$(sed -n 's/^export RC_CAP_FACTOR_SLOW = //p' flow/config.mk) flow/scripts/layer_rc.tcl \
	  --source "flow variant $(RC_VARIANT): 5_1_grt.odb, 5_2_drt.odb and 5_2_drt_slow.spef"

# Worst endpoints at global route against the sign-off run's slack
correlate:
	python3 flow/checks/correlate.py build/flow/reports/ihp-sg13g2/moco/$(VARIANT)/5_1_grt_endpoints.tsv build/signoff/full/timing

# own checks on the final database and netlist; each runs even when one
# before it failed, and the target fails if any did (the drop checks need
# the scan simulation's activity and the functional workload's)
checks:
	@failed=""; \
	run() { echo "checks: $$*"; "$$@" || failed="$$failed $$1"; }; \
	run flow/checks/utilization.tcl $(FINAL); \
	run flow/checks/hold_buffers.tcl $(FINAL); \
	run flow/checks/skew.tcl $(FINAL); \
	run flow/checks/write_bus.tcl $(FINAL); \
	run tests/scan/run.sh $(FINAL); \
	run tests/mbist/run.sh $(FINAL); \
	run flow/checks/shift_ir.tcl $(FINAL) -activity build/gate/scan/shift.vcd -maps build/checks/maps; \
	run flow/checks/func_activity.sh $(FINAL) build/checks/func; \
	run flow/checks/shift_ir.tcl $(FINAL) -mode func -activity build/checks/func/func.vcd -maps build/checks/maps; \
	if [ -n "$$failed" ]; then echo "checks: FAIL in$$failed"; exit 1; fi; echo "checks: PASS, every own check"

# The strict antenna deck that the sign-off configuration runs (a run-time
# copy of the kit's deck, under build/decks)
antenna-deck:
	signoff/decks/antenna_strict.sh build/decks/antenna_strict.drc

# Whole flow to GDS from a clean checkout, the sign-off command and the own
# checks. Both verdicts are reported before the target fails. RELEASE=1
# holds the run to the release bars.
signoff:
	$(FLOW) gds
	status=0; \
	$(MAKE) antenna-deck || status=1; \
	$(SIGNOFF) $(if $(RELEASE),--release) -D variant=$(VARIANT) --out build/signoff/full || status=1; \
	$(MAKE) -k checks VARIANT=$(VARIANT) || status=1; \
	exit $$status

# Release: the whole flow from the RTL, the sign-off run with the release
# bars, the own checks and the hand-off views. Every step runs, and the
# target fails if any failed. The
# sign-off command compares a release's figures with runs/signoff.csv and
# refuses to record them in the same run, so a development run of the same
# flow records them first (signoff run ... --record).
release:
	$(FLOW) gds
	status=0; \
	$(MAKE) antenna-deck || status=1; \
	$(SIGNOFF) --release -D variant=$(VARIANT) --out build/signoff/full || status=1; \
	$(MAKE) -k checks VARIANT=$(VARIANT) || status=1; \
	$(MAKE) -j 4 handoff VARIANT=$(VARIANT) || status=1; \
	exit $$status

# Equivalence of VARIANT's final netlist with the netlist of release 1.4's
# RTL (flow/base/rtl), synthesized as variant r14. The run must end in SIGNOFF
# PARTIAL with equiv passed. It proves release 1.5's layout (commit ce7dba9),
# whose RTL equals release 1.4's. The RTL of the core-ready handshake differs.
EQUIV14_OUT = build/signoff/equiv14-$(VARIANT)
equiv14:
	$(MAKE) -f flow/Makefile NUM_CORES=$(JOBS) FLOW_VARIANT=r14 RTL_DIR=$(CURDIR)/flow/base/rtl synth
	@mkdir -p build/signoff
	signoff run signoff/equiv14.toml --only equiv -j $(JOBS) -D variant=$(VARIANT) --out $(EQUIV14_OUT) 2>&1 | tee $(EQUIV14_OUT).log
	@verdict=$$(tail -n 1 $(EQUIV14_OUT).log | cut -d ' ' -f 1-2); \
	equiv=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["equiv"]["status"])' \
	  $(EQUIV14_OUT)/report.json 2>/dev/null || echo missing); \
	if [ "$$verdict" != "SIGNOFF PARTIAL" ] || [ "$$equiv" != pass ]; then \
	  echo "equiv14: FAIL for $(VARIANT), $$verdict with equiv $$equiv"; exit 1; fi; \
	echo "equiv14: PASS for $(VARIANT), $$verdict with equiv passed"

# Trial of a metal-only change: a spare buffer joined into a live net on a
# copy of the routed database, and the frozen check against it
spare-trial:
	$(MAKE) -f flow/eco/spare_trial.mk SPARE_BASE=$(VARIANT) SPARE_CORES=4

# The trial's wire transfer between databases: a round trip of every routed
# net of a variant, and bad inputs that must stop it
wire-transfer-test:
	WIRE_TEST_DB=build/flow/results/ihp-sg13g2/moco/$(VARIANT)/6_final.odb WIRE_TEST_DIR=build/wire-test/$(VARIANT) \
	  openroad -no_init -no_splash -threads 1 -exit tests/eco/wire_transfer.tcl

# Clock-net spacing script on hand-made cases of known spacing
spacing-test:
	tests/spacing/run.sh build/tests/spacing

include flow/handoff/handoff.mk
include flow/checks/extra_rules.mk
