# ======================================================================
# port_buffers.tcl : port buffers moved to their pins after global placement
# ======================================================================
# Global placement pulls each port buffer towards the logic that it feeds
# or that drives it, so that the wire between pin and buffer crosses the
# slice: up to 870 um for the result chain's inputs and 620 um for its
# outputs. At the top that wire belongs to the link between neighbours,
# whose driver has 300 fF. Each buffer of a port is set at its pin here;
# repair then buffers the wire inside the slice, and the detailed placer
# takes the buffers into free sites.

proc port_buffer_row_y {y} {
  set found ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} { set found [$box yMin] }
  }
  if {$found eq ""} { utl::error FLW 161 "no row at y [ord::dbu_to_microns $y] um" }
  return $found
}

proc port_buffers_to_pins {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set moved 0
  set far   0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    # buffer_ports names its cells inputN and outputN
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
    if {[$inst isFixed]} continue

    set box [[lindex [$bterm getBPins] 0] getBBox]
    set cx  [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy  [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]

    if {$cx <= [$core xMin]} {
      set x [$core xMin]
    } elseif {$cx >= [$core xMax]} {
      set x [expr {[$core xMax] - $width}]
    } else {
      set x [expr {$cx - $width / 2}]
    }
    if {$cy <= [$core yMin]} {
      set y [port_buffer_row_y [$core yMin]]
    } elseif {$cy >= [$core yMax]} {
      set y [port_buffer_row_y [expr {[$core yMax] - 1}]]
    } else {
      set y [port_buffer_row_y $cy]
    }

    set old [$inst getLocation]
    set distance [expr {(abs([lindex $old 0] - $x) + abs([lindex $old 1] - $y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > $far} { set far $distance }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {$moved == 0} { utl::error FLW 162 "no port buffer found to move" }
  puts [format "port buffers: %d moved to their pins, the farthest by %.1f um" $moved $far]
}
