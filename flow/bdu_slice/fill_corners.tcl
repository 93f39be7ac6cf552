# ======================================================================
# fill_corners.tcl : no fill beside the west corners of SRAM pin edges
# ======================================================================

# The keep-outs of placement are laid again for the fill, and the stage
# fails if any cell stands in one.
source $::env(SLICE_CORNER_TCL)

set crowded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  set box [$inst getBBox]
  foreach corner $::slice_corners {
    lassign $corner x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend crowded [$inst getName]
    }
  }
}
if {[llength $crowded]} {
  utl::error FLW 161 "cells beside the west corner of an SRAM pin edge: $crowded"
}
