# Routing tracks
# Metal1 to Metal5 follow the cells' pin grid (0.48 um across, 0.42 um along the rows) in
# both directions rather than the layer pitches, which miss the pins. Die and core corners
# sit on this grid, so the tracks need no shift.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
