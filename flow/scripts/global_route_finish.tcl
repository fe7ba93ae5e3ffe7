# After global route and its repair

# The worst endpoints as the global route estimates them, which
# flow/checks/correlate.py compares with sign-off's slack (make correlate)
source $::env(MOCO_FLOW_DIR)/scripts/report_endpoints.tcl
report_endpoints $::env(REPORTS_DIR)/5_1_grt_endpoints.tsv 20
