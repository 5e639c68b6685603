# ============================================================================
# make_tracks.tcl: routing tracks on the standard cell grid
# ============================================================================

# The platform's tracks miss the cells' grid. Every signal layer takes the
# site width (0.48 um) across and a ninth of the row height (0.42 um) along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# TopMetal1 carries the supply straps alone, which pdngen snaps to its tracks
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
