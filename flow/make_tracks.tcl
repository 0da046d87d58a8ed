# Routing tracks

# Put Metal1 to Metal5 on the cells' own grid
# The platform's tracks miss the pins of the cells, which slows routing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Space the TopMetal1 tracks at the layer's own pitch
# The platform's 2.28 um pitch is below the 1.64 um width plus 1.64 um spacing, so wires on neighbouring
# tracks broke spacing in detailed routing (run r05). The technology LEF's pitch of 3.28 um is the width
# plus the spacing, and a TopVia1 pad (1.5 um) is narrower than the wire, so neighbours keep their
# spacing. At 3.78 um the upright crossing of u_fs_ram_1 filled 1,766 of its 4,107 routing cells and
# detailed routing did not end there (run r25); at 3.28 um, 15% more tracks, 1,195 were full (run r26).
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
