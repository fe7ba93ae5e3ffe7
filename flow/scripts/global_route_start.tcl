# Before global route

# Repair at global route to a wider capacitance margin than before it. The
# extracted load of long nets on weak drivers came out up to a third over
# the global route's estimate (closing run 5: 255 fF against 194 at a lane 0
# sample register), and their delays with it, so the repair here takes on
# every net whose estimated load is near the limit.
set ::env(CAP_MARGIN) $::env(GRT_CAP_MARGIN)

# Antenna diodes at the banks' inputs and at the cells that the banks drive,
# legalized with every other cell held where the tree stage left it. Every
# target gets one here (no fanout cap): the global route's repair then splits
# the nets that the diodes take over the resizer's fanout limit.
source $::env(MOCO_FLOW_DIR)/scripts/macro_diodes.tcl
set moco_block [ord::get_db_block]
moco_macro_diodes moco_diode_grt 0
set moco_locked {}
foreach inst [$moco_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match "moco_diode*" [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend moco_locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $moco_locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
