# Timing repair after the clock tree

# Measure the port budgets from the built tree. The flow no longer knows the
# constraints file by its own name at this stage.
set ::clock_tree_built 1
source $::env(MOCO_SDC)

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# clock the macros ahead of their read registers
source $::env(MOCO_FLOW_DIR)/scripts/macro_clock.tcl
source $::env(MOCO_FLOW_DIR)/scripts/clock_fanout.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper

# legalize and connect the new buffers
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
