# ======================================================================
# route_setup.tcl : routing layers and diodes at the slice inputs
# ======================================================================

source $::env(FASTROUTE_TCL)

# ----------------------------------------------------------------------
# Input diodes
# ----------------------------------------------------------------------
# An abstract of the slice may carry no antenna area for its input pins,
# so the top level's long wires into the slice could break the antenna
# rule unseen. Every input gets a diode beside the first cell it drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(SLICE_ANTENNA_CELL)]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set load "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set load $iterm; break }
  }
  if {$load eq "NULL"} continue
  set box  [[$load getInst] getBBox]
  set name "[$bterm getName]_diode"
  regsub -all {[\[\]]} $name _ name
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation [$box xMax] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
global_connect
detailed_placement
check_placement -verbose
puts "input diodes: $diodes"
