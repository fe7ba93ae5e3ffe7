# After global placement

source $::env(MOCO_FLOW_DIR)/scripts/read_registers.tcl
source $::env(MOCO_FLOW_DIR)/scripts/write_bus.tcl
source $::env(MOCO_FLOW_DIR)/scripts/tie_cells.tcl
source $::env(MOCO_FLOW_DIR)/scripts/scan_stitch.tcl
