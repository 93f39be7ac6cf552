# ======================================================================
# overlap.tcl : bad database with two overlapping SRAMs
# ======================================================================

# Moves the second SRAM of the block onto the first one and writes the
# result, so that the stage check must refuse it.
read_db $::env(BAD_SOURCE)
set block  [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
set target [[lindex $macros 0] getBBox]
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation [$target xMin] [$target yMin]
write_db $::env(BAD_OUT)
