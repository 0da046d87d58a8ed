# Routing tracks

# Put Metal1 to Metal5 on the cells' own grid
# The platform's tracks miss the pins of the cells, which slows routing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Space the TopMetal1 tracks for its width and spacing
# The platform's 2.28 um pitch is below the 1.64 um width plus 1.64 um spacing, so wires on neighbouring
# tracks broke spacing in detailed routing (run r05).
make_tracks TopMetal1 -x_offset 1.89 -x_pitch 3.78 -y_offset 1.89 -y_pitch 3.78
