# Before global route

# Repair at global route to a wider capacitance margin than before it. The
# extracted load of long nets on weak drivers came out up to a third over
# the global route's estimate (closing run 5: 255 fF against 194 at a lane 0
# sample register), and their delays with it, so the repair here takes on
# every net whose estimated load is near the limit.
set ::env(CAP_MARGIN) $::env(GRT_CAP_MARGIN)
