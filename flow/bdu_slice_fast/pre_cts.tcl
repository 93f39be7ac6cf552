# ======================================================================
# pre_cts.tcl : feed-throughs held and pin-edge corners kept free
# ======================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Feed-through chains
# ----------------------------------------------------------------------
# The chains are built on the global placement and legalized with it.
# Every later legalization (clock tree, repair, diodes, ECO) could move
# their cells: at 7.27 ns the output buffers of 86 chains had been pushed
# up to 218 um west of the east edge, which lengthened their last link.
# From the clock tree on, the chain cells stand where placement left them.
set held 0
foreach inst [$block getInsts] {
  if {![regexp {^feed_(in|rep[0-9]+|out)_[0-9]+$} [$inst getName]]} continue
  if {[$inst getPlacementStatus] ni {PLACED FIRM}} {
    utl::error FLW 171 "[$inst getName] is [$inst getPlacementStatus], not placed"
  }
  $inst setPlacementStatus FIRM
  incr held
}
if {$held == 0} { utl::error FLW 172 "no feed-through chain cell found" }
puts "feed-through: $held chain cells held in place"

# ----------------------------------------------------------------------
# SRAM pin-edge corners
# ----------------------------------------------------------------------
# The fill stage keeps the last 2 um of a row before the west corner of an
# SRAM's pin edge free, where the row's NWell side faces the macro, and
# fails if a cell stands there (fill_corners.tcl of the slice). At 7.27 ns
# the repair after the tree put a flop there once. The same row ends are
# blocked from the clock tree on, so that every later legalization keeps
# out of them.
set edge_halo [ord::microns_to_dbu $::env(SLICE_EDGE_HALO)]
set blocked 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} continue
  set box [$macro getBBox]
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span xMin] >= [$box xMin] || [$span xMax] <= [$box xMin]} continue
    set height [expr {[$span yMax] - [$span yMin]}]
    set below  [expr {[$box yMin] - [$span yMax]}]
    set above  [expr {[$span yMin] - [$box yMax]}]
    set faces  [expr {($below >= 0 && $below < $height && [$row getOrient] eq "R0")
                      || ($above >= 0 && $above < $height && [$row getOrient] eq "MX")}]
    if {!$faces} continue
    odb::dbBlockage_create $block [expr {[$box xMin] - $edge_halo}] [$span yMin] [$box xMin] [$span yMax]
    incr blocked
  }
}
puts "pin-edge corners: $blocked row ends blocked"
