# After global placement

source $::env(MOCO_FLOW_DIR)/scripts/read_registers.tcl
source $::env(MOCO_FLOW_DIR)/scripts/scan_stitch.tcl
