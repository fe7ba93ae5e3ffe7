# Spare cell trial

SPARE_MAKEFILE := $(lastword $(MAKEFILE_LIST))
SPARE_BASE ?= c6
SPARE_VARIANT ?= $(SPARE_BASE)trial
SPARE_FLOW_HOME ?= /opt/orfs/flow
SPARE_CORES ?= 4
SPARE_OUT ?= build/signoff/spare-trial
SPARE_BASE_RESULTS = build/flow/results/ihp-sg13g2/moco/$(SPARE_BASE)
SPARE_RESULTS = build/flow/results/ihp-sg13g2/moco/$(SPARE_VARIANT)
SPARE_LOG = build/flow/logs/ihp-sg13g2/moco/$(SPARE_VARIANT)/6_0_spare_trial.log
SPARE_ORFS = $(MAKE) --no-print-directory -C $(SPARE_FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath build/flow) FLOW_VARIANT=$(SPARE_VARIANT) NUM_CORES=$(SPARE_CORES) LANES=2

SPARE_MAKE = $(MAKE) --no-print-directory -f $(SPARE_MAKEFILE)

SPARE_FULL_OUT ?= build/signoff/spare-trial-full
SPARE_FULL_JOBS ?= 4

.PHONY: spare-trial spare-trial-route spare-trial-final spare-trial-list spare-trial-signoff spare-trial-full

# The steps run in order, also under make -j
spare-trial:
	$(SPARE_MAKE) spare-trial-route
	$(SPARE_MAKE) spare-trial-final
	$(SPARE_MAKE) spare-trial-list
	$(SPARE_MAKE) spare-trial-signoff

# Copy the routed database and join a spare buffer into a live net
spare-trial-route:
	mkdir -p $(SPARE_RESULTS)
	cp $(SPARE_BASE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_0_start.odb
	cp $(SPARE_BASE_RESULTS)/6_final.sdc $(SPARE_RESULTS)/6_0_start.sdc
	# The trial adds a buffer, so the start's synthesis netlist stays the
	# reference of the equivalence check
	cp $(SPARE_BASE_RESULTS)/1_2_yosys.v $(SPARE_RESULTS)/1_2_yosys.v
	$(SPARE_ORFS) run RUN_SCRIPT=$(abspath flow/eco/spare_trial.tcl) RUN_LOG_NAME_STEM=6_0_spare_trial

# Final database, reports and GDS of the changed layout
spare-trial-final:
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_final.sdc
	$(SPARE_ORFS) do-6_report do-gds

# Spare list of the changed layout, with the buffer that the trial took
spare-trial-list:
	openroad -python -no_init -exit flow/handoff/spare_cells.py $(SPARE_RESULTS)/6_final.odb \
	  $(SPARE_BASE_RESULTS)/2_floorplan.odb $(SPARE_RESULTS)/moco_spare_cells.txt \
	  --reach $$(sed -n 's/^export SPARE_REACH_UM = //p' flow/config.mk) \
	  $$(sed -n 's/^spare_trial: \(spare_c[0-9]*_buf[0-9]*\) between .*/--used \1/p' $(SPARE_LOG))

# Hold the base layers and placement to the start
spare-trial-signoff:
	signoff run signoff/spare_trial.toml --only frozen -D variant=$(SPARE_VARIANT) -D base=$(SPARE_BASE) \
	  -j $(SPARE_CORES) --out $(SPARE_OUT)

# Every sign-off check on the changed layout, the frozen one included
spare-trial-full:
	signoff run signoff/spare_trial.toml -D variant=$(SPARE_VARIANT) -D base=$(SPARE_BASE) \
	  -j $(SPARE_FULL_JOBS) --out $(SPARE_FULL_OUT)
