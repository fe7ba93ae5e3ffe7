# Metal-only change on the base layers of a full-flow release

# This is release 1.4's recipe: the PENABLE patch on release 1.3's layout,
# rebuilt from release 1.3's RTL in flow/base/rtl as variant base13. It runs
# as released at commit 414d8e4. Since then flow/base/rtl holds release 1.4's
# RTL, so a next change needs its own patch file and base variant here.

ECO_MAKEFILE := $(lastword $(MAKEFILE_LIST))
ECO_BASE ?= base13
ECO_VARIANT ?= base
ECO_BASE_CORES ?= 8
# The patch is routed at a pinned thread count, since the detailed router
# repeats its result only at the same count
ECO_CORES = 4
ECO_FLOW_HOME ?= /opt/orfs/flow
ECO_BASE_RESULTS = build/flow/results/ihp-sg13g2/moco/$(ECO_BASE)
ECO_RESULTS = build/flow/results/ihp-sg13g2/moco/$(ECO_VARIANT)
ECO_WORK = build/eco/$(ECO_VARIANT)
ECO_PATCH = flow/eco/penable_patch.json
ECO_LIBERTY = $(ECO_FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_ORFS = $(MAKE) --no-print-directory -C $(ECO_FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath build/flow) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) LANES=2
ECO_MAKE = $(MAKE) --no-print-directory -f $(ECO_MAKEFILE)

.PHONY: eco eco-base eco-synth eco-patch eco-apply eco-final eco-masks eco-test

# The steps run in order, also under make -j
eco:
	$(ECO_MAKE) eco-base
	$(ECO_MAKE) eco-synth
	$(ECO_MAKE) eco-patch
	$(ECO_MAKE) eco-apply
	$(ECO_MAKE) eco-final
	$(ECO_MAKE) eco-masks

# The base layout, rebuilt from the base RTL in flow/base
eco-base:
	$(MAKE) --no-print-directory -f flow/Makefile NUM_CORES=$(ECO_BASE_CORES) FLOW_VARIANT=$(ECO_BASE) RTL_DIR=$(abspath flow/base/rtl) gds

# The changed RTL's netlist, the reference of the equivalence check
eco-synth:
	$(MAKE) --no-print-directory -f flow/Makefile NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(ECO_VARIANT) synth

# Derive the patch again and hold it to the committed one
eco-patch:
	mkdir -p $(ECO_WORK)
	python3 flow/eco/derive_patch.py --base $(ECO_BASE_RESULTS)/6_final.v --def $(ECO_BASE_RESULTS)/6_final.def \
	  --old-rtl flow/base/rtl/moco_sync.sv flow/base/rtl/moco_apb_bridge.sv \
	  --new-rtl rtl/moco_sync.sv rtl/moco_apb_bridge.sv --top-rtl rtl/moco.sv \
	  --module moco_apb_bridge --instance u_apb_bridge --liberty $(ECO_LIBERTY) \
	  --work $(ECO_WORK)/derive --output $(ECO_WORK)/patch.json
	@cmp -s $(ECO_WORK)/patch.json $(ECO_PATCH) || { diff $(ECO_PATCH) $(ECO_WORK)/patch.json | head -20; \
	  echo "eco: FAIL the derived patch differs from $(ECO_PATCH)"; exit 1; }
	@echo "eco: the derived patch equals $(ECO_PATCH)"

# Apply it to a copy of the routed base and route the changed nets
eco-apply:
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(ECO_BASE_RESULTS)/2_floorplan.odb $(ECO_RESULTS)/
	PATCH_FILE=$(abspath $(ECO_PATCH)) PATCH_INPUT=6_0_start PATCH_OUTPUT=6_1_fill \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco/patch_eco.tcl) RUN_LOG_NAME_STEM=6_0_patch

# Final database, reports, GDS, scan chains and the spares taken
eco-final:
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	python3 flow/eco/scan_insert.py $(ECO_BASE_RESULTS)/scan_chains.txt $(ECO_PATCH) $(ECO_RESULTS)/scan_chains.txt
	python3 -c 'import json, sys; patch = json.load(open(sys.argv[1])); \
	  print(" ".join(sorted(g["instance"] for g in patch["gates"] + patch["registers"])))' $(ECO_PATCH) > $(ECO_RESULTS)/spares_used.txt

# GDS layers on which the change differs from the base, for the masks
eco-masks:
	$(or $(PYTHON_EXE),python3) flow/eco/mask_diff.py $(ECO_BASE_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	  --names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --output $(ECO_RESULTS)/mask_layers.txt

# The patch derivation on bad inputs, and on the good ones
eco-test:
	tests/eco/derive_patch.sh $(ECO_BASE_RESULTS) $(ECO_WORK)/derive-test
