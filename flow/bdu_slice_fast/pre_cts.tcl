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
