# Placement timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Repair setup only. The clocks are still ideal, so hold waits for the tree.
estimate_parasitics -placement
report_worst_slack -max -digits 3
log_cmd repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# legalize and connect the new buffers
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
