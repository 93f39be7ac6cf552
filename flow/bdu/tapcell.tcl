# ======================================================================
# tapcell.tcl : rows cut at the macros and out of the slice gaps
# ======================================================================

# The kit has no tap or end-cap cells. The horizontal cut equals the
# slice keep-out, so that no row piece is left in a gap between slices,
# and one row is left out next to every macro edge, as the rails there
# would touch the macro.
cut_rows -halo_width_x $::env(SLICE_HALO) -halo_width_y 3.78 -row_min_width 10
