# ======================================================================
# route_setup.tcl : routing layers and diodes at the slice boundary
# ======================================================================

source $::env(FASTROUTE_TCL)

# Metal1 carries the rails and the cell pins, so little of it is left
# for wires between cells.
set_global_routing_layer_adjustment Metal1 0.80

# ----------------------------------------------------------------------
# Diodes at the slice boundary
# ----------------------------------------------------------------------
# The slice abstract tells the top nothing of the gate area behind an
# input pin, nor of the diffusion behind an output, so the top's long
# wires across its edge could break the antenna rule unseen. A diode is
# put beside every slice input that a top cell or port drives and beside
# every top gate that a slice drives. Nets from slice to slice only cross
# the gap between two slices, where no row is left.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TOP_ANTENNA_CELL)]
set ::diodes 0
set ::diode_pins {}

proc is_slice {iterm} { return [expr {[[[$iterm getInst] getMaster] getName] eq "bdu_slice"}] }

proc add_diode {block master net iterm} {
  set box  [$iterm getBBox]
  set name "slice_diode_$::diodes"
  set diode [odb::dbInst_create $block $master $name]
  lappend ::diode_pins $diode $iterm
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED

  # The clock trunk's nets are held against repair, which a diode must pass.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  incr ::diodes
}

set slice_inputs 0
set top_gates    0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set from_slice [expr {$driver ne "" && [is_slice $driver]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_slice $iterm] && !$from_slice} {
      add_diode $block $master $net $iterm
      incr slice_inputs
    } elseif {![is_slice $iterm] && $from_slice && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
      add_diode $block $master $net $iterm
      incr top_gates
    }
  }
}

global_connect
detailed_placement
check_placement -verbose

# Pins that face an SRAM's keep-out get their diode at the nearest row.
set dbu  [$block getDbUnitsPerMicron]
set far  0
set most 0.0
foreach {diode iterm} $::diode_pins {
  lassign [[$diode findITerm A] getAvgXY] found x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set most [expr {max($most, $distance)}]
  if {$distance > 20.0} { incr far }
}
puts "slice diodes: $slice_inputs at slice inputs, $top_gates at top gates driven by slices"
puts [format "slice diodes: %d more than 20 um from their pin, the farthest %.1f um" $far $most]
