# Routing tracks

# Put Metal1 to Metal5 on the cells' grid of 0.48 um sites and 0.42 um pin
# rows. The platform's own tracks miss it and slow the router down.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
