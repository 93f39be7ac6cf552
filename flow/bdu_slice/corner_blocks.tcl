# ======================================================================
# corner_blocks.tcl : keep-outs beside the west corners of SRAM pin edges
# ======================================================================

# The row next to a macro's pin edge runs on under the pin-edge halo. Where
# its NWell side faces the macro (R0 below a macro, MX above), the last
# cell before the macro's west corner put its NWell within 1.8 um of the
# macro's NWell (rule NW.b1, seen at u_sums.u_bank1). Such a row keeps its
# last 2 um before the corner free of cells, from placement on.
set block     [ord::get_db_block]
set edge_halo [ord::microns_to_dbu $::env(SLICE_EDGE_HALO)]

set ::slice_corners {}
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
    set west [expr {[$box xMin] - $edge_halo}]
    odb::dbBlockage_create $block $west [$span yMin] [$box xMin] [$span yMax]
    lappend ::slice_corners [list $west [$span yMin] [$box xMin] [$span yMax]]
  }
}
puts "corner blocks: [llength $::slice_corners] row ends kept free"
