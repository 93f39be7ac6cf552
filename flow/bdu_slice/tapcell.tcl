# ======================================================================
# tapcell.tcl : rows and blockages around the SRAMs
# ======================================================================

# The kit's cells carry their own well ties, so no tap cells are placed.
cut_rows -halo_width_x $::env(SLICE_EDGE_HALO) -halo_width_y $::env(SLICE_EDGE_HALO)

# The macro placer soft-blocks the bands between the SRAMs as wiring
# channels. The bands are meant for the logic that the SRAMs feed, so
# those blockages are taken off; the pin-edge halos stay.
set block   [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getInstance] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "tapcell: $removed macro channel blockages removed"
