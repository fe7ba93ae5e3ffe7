# Clock tree balancing and repair

source $::env(MOCO_FLOW_DIR)/scripts/clock_size.tcl
source $::env(MOCO_FLOW_DIR)/scripts/clock_balance.tcl
source $::env(MOCO_FLOW_DIR)/scripts/cts_repair.tcl
