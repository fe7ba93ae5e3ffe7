# Hand-off views

HANDOFF_SCRIPTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
VARIANT ?= base
HANDOFF_RESULTS = build/flow/results/ihp-sg13g2/moco/$(VARIANT)
HANDOFF_ROOT ?= build/handoff
HANDOFF_DIR = $(HANDOFF_ROOT)/$(VARIANT)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_MAPS = build/checks/maps
HANDOFF_MODES = func shift capture bist
HANDOFF_CORNERS = slow typ fast
HANDOFF_FLOW_HOME ?= /opt/orfs/flow
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_OPENROAD = FLOW_HOME=$(HANDOFF_FLOW_HOME) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_DIR) \
  HANDOFF_WORK=$(HANDOFF_WORK) openroad -no_splash -no_init -threads 1 -exit
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(mode)_$(corner).sdc))
HANDOFF_LIB = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/moco_$(mode)_$(corner).lib))
HANDOFF_VARIATION_LIB = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach side,late early,$(HANDOFF_DIR)/moco_$(mode)_$(corner)_$(side).lib)))
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/moco_$(corner).spef)
HANDOFF_IR = $(foreach workload,func shift,$(foreach net,VDD VSS,$(HANDOFF_DIR)/ir_$(workload)_$(net).png))
HANDOFF_VIEWS = $(HANDOFF_DIR)/moco.gds $(HANDOFF_DIR)/moco.lef $(HANDOFF_DIR)/moco.v $(HANDOFF_DIR)/moco_supply.v \
  $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIB) $(HANDOFF_VARIATION_LIB) $(HANDOFF_DIR)/scan_chains.txt $(HANDOFF_IR) \
  $(HANDOFF_DIR)/moco_spare_cells.txt

# Build the views of VARIANT and read them back. Each session takes one
# thread, so -j 4 runs four at a time.
.PHONY: handoff handoff-views
handoff: handoff-views
	tests/handoff/run.sh $(HANDOFF_DIR)

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF_WORK):
	mkdir -p $@

# layout with the SRAM macros, checked against the kit's cell
$(HANDOFF_DIR)/moco.gds: $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_WORK)/moco_pins.txt $(HANDOFF_SCRIPTS)/gds.py
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/gds.py $< \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $@ \
	  --die $$(awk '$$1 == "die" { print $$4 - $$2, $$5 - $$3 }' $(HANDOFF_WORK)/moco_pins.txt)

# abstract, completed from the database's pins
$(HANDOFF_WORK)/moco_raw.lef $(HANDOFF_WORK)/moco_pins.txt &: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/abstract.tcl | $(HANDOFF_WORK)
	$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep '^abstract:' $(HANDOFF_WORK)/abstract.log

$(HANDOFF_DIR)/moco.lef: $(HANDOFF_WORK)/moco_raw.lef $(HANDOFF_WORK)/moco_pins.txt $(HANDOFF_SCRIPTS)/abstract.py
	python3 $(HANDOFF_SCRIPTS)/abstract.py $(HANDOFF_WORK)/moco_raw.lef $(HANDOFF_WORK)/moco_pins.txt \
	  $(HANDOFF_FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $@

# netlists without and with supply pins
$(HANDOFF_DIR)/moco.v $(HANDOFF_DIR)/moco_supply.v &: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/netlist.tcl | $(HANDOFF_WORK)
	$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 || { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }
	grep '^netlist:' $(HANDOFF_WORK)/netlist.log

# parasitics at the three RC corners
$(HANDOFF_SPEF) &: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/parasitics.tcl $(HANDOFF_SCRIPTS)/corners.tcl | $(HANDOFF_WORK)
	$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/parasitics.tcl > $(HANDOFF_WORK)/parasitics.log 2>&1 || { tail -20 $(HANDOFF_WORK)/parasitics.log; exit 1; }
	grep '^parasitics:' $(HANDOFF_WORK)/parasitics.log

# constraints of each mode, resolved at each corner
define handoff_corner_rules
$(HANDOFF_DIR)/$(1)_$(2).sdc: $(HANDOFF_DIR)/moco_$(2).spef $(wildcard flow/constraints/*.sdc) $(HANDOFF_SCRIPTS)/constraints.tcl
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/constraints.tcl > $(HANDOFF_WORK)/constraints_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/constraints_$(1)_$(2).log; exit 1; }
	grep '^constraints:' $(HANDOFF_WORK)/constraints_$(1)_$(2).log

# Each session writes the model without variation and the late and early
# models with it
$(HANDOFF_DIR)/moco_$(1)_$(2).lib $(HANDOFF_DIR)/moco_$(1)_$(2)_late.lib $(HANDOFF_DIR)/moco_$(1)_$(2)_early.lib &: \
  $(HANDOFF_DIR)/$(1)_$(2).sdc $(HANDOFF_SCRIPTS)/model.tcl
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/model.tcl > $(HANDOFF_WORK)/model_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_$(1)_$(2).log; exit 1; }
	grep '^model:' $(HANDOFF_WORK)/model_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(mode),$(corner)))))

# scan chains, traced in the final netlist
$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_RESULTS)/scan_chains.txt $(HANDOFF_DIR)/moco.v $(HANDOFF_SCRIPTS)/scan_chains.py
	tests/scan/netlist.sh $(HANDOFF_DIR)/moco.v $(HANDOFF_WORK)/scan
	python3 tests/scan/chains.py $(HANDOFF_WORK)/scan/moco.v \
	  --models $(HANDOFF_WORK)/scan/cells.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	  --table $(HANDOFF_WORK)/scan/chains.txt --include $(HANDOFF_WORK)/scan/chains.svh
	python3 $(HANDOFF_SCRIPTS)/scan_chains.py $< $(HANDOFF_WORK)/scan/chains.txt $@

# spare cells, checked against the floorplan's
$(HANDOFF_DIR)/moco_spare_cells.txt: $(HANDOFF_ODB) $(HANDOFF_RESULTS)/2_floorplan.odb $(HANDOFF_SCRIPTS)/spare_cells.py flow/config.mk | $(HANDOFF_WORK)
	openroad -python -no_init -exit $(HANDOFF_SCRIPTS)/spare_cells.py $(HANDOFF_ODB) $(HANDOFF_RESULTS)/2_floorplan.odb $@ \
	  --reach $$(sed -n 's/^export SPARE_REACH_UM = //p' flow/config.mk) \
	  $$(if [ -f $(HANDOFF_RESULTS)/spares_used.txt ]; then for name in $$(cat $(HANDOFF_RESULTS)/spares_used.txt); do echo --used $$name; done; fi) \
	  > $(HANDOFF_WORK)/spare_cells.log 2>&1 \
	  || { grep '^spare_cells:' $(HANDOFF_WORK)/spare_cells.log; tail -5 $(HANDOFF_WORK)/spare_cells.log; exit 1; }
	grep '^spare_cells:' $(HANDOFF_WORK)/spare_cells.log

# Copy the drop maps of both workloads from the own checks, which must have
# run on this database
$(HANDOFF_DIR)/ir_%.png: $(HANDOFF_MAPS)/ir_%.png $(HANDOFF_ODB) | $(HANDOFF_WORK)
	@test $< -nt $(HANDOFF_ODB) || { echo "handoff: $< is older than $(HANDOFF_ODB), run make checks first"; exit 1; }
	cp $< $@

# Clock and port tables of the integration notes, from the func and shift
# models and the mean clock arrivals (make handoff-tables after the views)
.PHONY: handoff-tables
HANDOFF_MEANS = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/mean_$(mode)_$(corner).tsv))
$(HANDOFF_WORK)/mean_%.tsv: $(HANDOFF_SPEF) $(HANDOFF_SCRIPTS)/mean_arrival.tcl | $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_ODB) HANDOFF_VIEWS=$(HANDOFF_DIR) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/mean_arrival.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep '^MEAN' $@.log > $@
handoff-tables: $(HANDOFF_MEANS) $(HANDOFF_LIB)
	cat $(HANDOFF_MEANS) > $(HANDOFF_WORK)/means.tsv
	python3 $(HANDOFF_SCRIPTS)/tables.py $(HANDOFF_DIR) $(HANDOFF_WORK)/means.tsv | tee $(HANDOFF_DIR)/tables.txt
