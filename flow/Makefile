# Ilhabela-MOCO physical flow

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

WORK_HOME ?= $(PROJECT_DIR)/build/flow
FLOW_VARIANT ?= base
LANES ?= 2
NUM_CORES ?= 8

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) LANES=$(LANES)
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/moco/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/moco/$(FLOW_VARIANT)
LOGS = $(WORK_HOME)/logs/ihp-sg13g2/moco/$(FLOW_VARIANT)

RTL = $(wildcard $(PROJECT_DIR)/rtl/*.sv)
CONSTRAINTS = $(wildcard $(FLOW_DIR)/constraints/*.sdc)
SETTINGS = $(FLOW_DIR)/config.mk

.PHONY: synth floorplan gp place reports check ci-flow clean
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
gp: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb

# Synthesis. Set LANES=1 with FLOW_VARIANT=lanes1 for the one-lane build.
$(RESULTS)/1_synth.odb: $(RTL) $(CONSTRAINTS) $(SETTINGS)
	$(ORFS) clean_synth
	$(ORFS) synth

# Floorplan. The macro rows, keep-outs and pins come from the floorplan
# script in place of the stock macro placer.
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOW_DIR)/floorplan/floorplan.py \
    $(FLOW_DIR)/scripts/scan_replace.tcl $(FLOW_DIR)/scripts/tracks.tcl $(FLOW_DIR)/scripts/layers.tcl \
    $(FLOW_DIR)/scripts/pdn.tcl $(FLOW_DIR)/scripts/supply_pins.tcl
	$(ORFS) do-2_1_floorplan
	@# scan_replace rebuilds every register, and the SDC written after it loses
	@# each exception on their pins. Restore the constraints as read, which
	@# name the same registers.
	cp $(RESULTS)/1_2_yosys.sdc $(RESULTS)/2_1_floorplan.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/floorplan/floorplan.py RUN_LOG_NAME_STEM=2_2_floorplan_macro
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement with the scan groups and chains. The pins are placed
# already, so the stock pin placer is left out.
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(FLOW_DIR)/scripts/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io
	cp $(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp

# Repair the nets and legalize
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Check the placed design against the floorplan and scan targets
# and the constraints. Any STA warning, such as a name that matches nothing,
# fails the check.
PLACED ?= $(RESULTS)/3_place.odb
CHECK_LEGAL ?= 1
check:
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/check_placed.py RUN_LOG_NAME_STEM=check_placed \
	  CHECK_ODB=$(PLACED) CHECK_LEGAL=$(CHECK_LEGAL)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints \
	  CHECK_ODB=$(PLACED)
	! grep -E '\[(WARNING|ERROR) STA-[0-9]+\]' $(LOGS)/check_constraints.log

# Timing, utilization, chains and a picture of the placed block
reports: $(RESULTS)/3_place.odb
	mkdir -p $(WORK_HOME)/reports
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed CORNERS=slow \
	  CHECK_ODB=$(RESULTS)/3_place.odb REPORT_DIR=$(WORK_HOME)/reports REPORT_SDC=$(FLOW_DIR)/constraints/func.sdc
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(FLOW_DIR)/scripts/picture.py \
	  -rd layout=$(WORK_HOME)/reports/placed.def -rd picture=$(WORK_HOME)/reports/placed.png \
	  -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"

# CI: through global placement, then the checks
ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(MAKE) -f $(FLOW_DIR)/Makefile check PLACED=$(RESULTS)/3_3_place_gp.odb CHECK_LEGAL=0

clean:
	rm -rf $(WORK_HOME)/results/ihp-sg13g2/moco/$(FLOW_VARIANT) $(WORK_HOME)/logs/ihp-sg13g2/moco/$(FLOW_VARIANT) \
	  $(WORK_HOME)/reports/ihp-sg13g2/moco/$(FLOW_VARIANT) $(WORK_HOME)/objects/ihp-sg13g2/moco/$(FLOW_VARIANT)
