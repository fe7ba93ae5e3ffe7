# Ilhabela-MOCO flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export MOCO_FLOW_DIR := $(FLOW_DIR)

export DESIGN_NAME = moco
export DESIGN_NICKNAME = moco
export PLATFORM = ihp-sg13g2

# SRAM macro
export SRAM_NAME = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Corner RC as sign-off extracts it, capacitance scaled from nominal
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/corner_rc.tcl
export RC_CAP_FACTOR_SLOW = 1.12
export RC_CAP_FACTOR_FAST = 0.88

# Map against the slow corner, where the block has to close.
export LIB_FILES = $(SLOW_LIB_FILES)

# Sources and constraints
export LANES ?= 2
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE ?= $(FLOW_DIR)/constraints/flow.sdc

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
# Skip the generic ABC pass inside synth, which ran 20 minutes on this design
# ahead of the mapping to the kit.
export SYNTH_ARGS = -noabc
export REMOVE_ABC_BUFFERS = 1

# Outline, fixed at RTL freeze from the cell area measured after the tree
# and repair
export OUTLINE_CELL_AREA_UM2 = 747018
export OUTLINE_UTILIZATION = 0.53
export OUTLINE_ASPECT = 4.5
export OUTLINE_MARGIN_UM = 3.78
export CORE_AREA := $(shell python3 $(FLOW_DIR)/floorplan/outline.py core)
export DIE_AREA := $(shell python3 $(FLOW_DIR)/floorplan/outline.py die)

# Macro rows
export MACRO_GAP_UM = 20
export MACRO_HALO_UM = 20

# Tracks and layers
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan replacement ahead of the grid
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/supply_pins.tcl
export GRID_METAL5_WIDTH_UM = 2.0
export GRID_METAL5_ROWS = 8
export GRID_TOPMETAL1_WIDTH_UM = 6.0
export GRID_TOPMETAL1_PER_THIRD = 16
export GRID_TAP_LENGTH_UM = 10.0

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_finish.tcl
export SCAN_PORT_BUFFER = sg13g2_buf_1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/supply_connect.tcl

# Repair setup to 0.1 ns, about the spread between the global route's
# estimate and the extracted routes at the worst endpoints (runs/corners.rst)
export SETUP_SLACK_MARGIN = 0.1

# Leave room below the slew and capacitance limits for the detours of
# detailed routing beyond the estimate
export CAP_MARGIN = 15
export SLEW_MARGIN = 15
export SCAN_CHAINS_PER_GROUP = 2
export SCAN_GROUPS = 4

# Clock tree, for the kit's fanout limit of 8. The stock latency balancer
# counts the registers it finds no path to as clocked at 0 and pads the wrong
# branches, so clock_balance.tcl balances the tree instead.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_place.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8 -no_insertion_delay
export CLOCK_BALANCE_TOLERANCE_NS = 0.15

# Repair after the tree from the constraints, read again once the tree
# gives the port budgets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_finish.tcl
export MOCO_SDC = $(FLOW_DIR)/constraints/flow.sdc
export HOLD_SLACK_MARGIN = 0.05
export MACRO_CLOCK_LEAD_NS = 0.2

# the kit's fanout limit, which the ECO stage holds on the clock tree too
export CLOCK_MAX_FANOUT = 8

# Routing
export OR_SEED = 7

# Final report without the stock pictures
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_exit.tcl

# Fill without decap cells, which break Metal1 spacing beside some cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
