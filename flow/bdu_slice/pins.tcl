# ======================================================================
# pins.tcl : slice pins by edge and band height
# ======================================================================

# Each east pin takes the height and layer of its west twin, so that
# neighbouring slices join straight across the gap between them.

# The flow sources this file inside a procedure; the procedures below share these.
global dbu layers taken

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

proc micron {value} { return [expr {$value / double($::dbu)}] }

proc port_bits {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
  }
  return [lsort -dictionary $found]
}

# ----------------------------------------------------------------------
# Bands from the placed SRAMs
# ----------------------------------------------------------------------
# A band lies between a macro with its pins up (MX) and the next macro
# above with its pins down (R0).
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros [list [[$inst getBBox] yMin] $inst] }
}
set bands {}
set below ""
foreach entry [lsort -integer -index 0 $macros] {
  set inst [lindex $entry 1]
  if {$below ne "" && [$below getOrient] eq "MX" && [$inst getOrient] eq "R0"} {
    lappend bands [list [[$below getBBox] yMax] [[$inst getBBox] yMin]]
  }
  set below $inst
}
if {[llength $bands] != 3} { utl::error FLW 121 "[llength $bands] bands found, three expected" }

# ----------------------------------------------------------------------
# Free tracks at the side edges
# ----------------------------------------------------------------------
# Horizontal pins use Metal3 and Metal5, on tracks clear of the Metal5
# straps that reach the side edges.
set layers     {Metal3 Metal5}
set clear      [expr {round(1.0 * $dbu)}]
set edge_reach [expr {round(3.0 * $dbu)}]
set taken      {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
      if {[$wire xMin] > [$die xMin] + $edge_reach && [$wire xMax] < [$die xMax] - $edge_reach} continue
      lappend taken [list [expr {[$wire yMin] - $clear}] [expr {[$wire yMax] + $clear}]]
    }
  }
}

proc track_free {layer y} {
  if {$layer ne "Metal5"} { return 1 }
  foreach span $::taken {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} { return 0 }
  }
  return 1
}

# Tracks inside a band's middle share, two tracks apart on each layer
proc band_slots {band count} {
  set pitch [[[ord::get_db_tech] findLayer Metal3] getPitchY]
  if {$pitch == 0} { set pitch [[[ord::get_db_tech] findLayer Metal3] getPitch] }
  lassign $band low high
  set margin [expr {($high - $low) / 8}]
  set low    [expr {(($low + $margin) / $pitch + 1) * $pitch}]
  set high   [expr {$high - $margin}]
  set slots  {}
  for {set y $low} {$y < $high} {incr y [expr {2 * $pitch}]} {
    foreach layer $::layers {
      if {[track_free $layer $y]} { lappend slots [list $layer $y] }
    }
  }
  if {[llength $slots] < $count} {
    utl::error FLW 122 "band [micron $low] to [micron $high] um holds [llength $slots] pin slots, $count needed"
  }
  # Spread the pins over the slots
  set step [expr {double([llength $slots]) / $count}]
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $slots [expr {int($index * $step)}]]
  }
  return $picked
}

proc place_twins {west_names east_names band} {
  if {[llength $west_names] != [llength $east_names]} {
    utl::error FLW 123 "[llength $west_names] west pins against [llength $east_names] east pins"
  }
  set die [[ord::get_db_block] getDieArea]
  set slots [band_slots $band [llength $west_names]]
  foreach west $west_names east $east_names slot $slots {
    lassign $slot layer y
    place_pin -pin_name $west -layer $layer -location [list [micron [$die xMin]] [micron $y]] -force_to_die_boundary
    if {$east ne ""} {
      place_pin -pin_name $east -layer $layer -location [list [micron [$die xMax]] [micron $y]] -force_to_die_boundary
    }
  }
}

# ----------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------
# Broadcast and configuration at band 1, scan at band 2, result chain at band 3
set broadcast_west {}
set broadcast_east {}
foreach group {valid pair beam sample first end monitor permit} {
  lappend broadcast_west {*}[port_bits $block "bc_in_${group}*"]
  lappend broadcast_east {*}[port_bits $block "bc_out_${group}*"]
}
foreach group {gate_start gate_end threshold} {
  lappend broadcast_west {*}[port_bits $block "cfg_in_${group}*"]
  lappend broadcast_east {*}[port_bits $block "cfg_out_${group}*"]
}
place_twins $broadcast_west $broadcast_east [lindex $bands 0]

place_twins [port_bits $block "scan_in*"] [port_bits $block "scan_out*"] [lindex $bands 1]

set result_west {}
set result_east {}
foreach group {valid ready data kind beam lag pos} {
  lappend result_west {*}[port_bits $block "res_out_${group}*"]
  lappend result_east {*}[port_bits $block "res_in_${group}*"]
}
place_twins $result_west $result_east [lindex $bands 2]

# ----------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------
# Clock, reset and test controls sit where the logic column meets the
# SRAM column, closest to both.
set column_edge [$die xMax]
foreach entry $macros { set column_edge [expr {min($column_edge, [[[lindex $entry 1] getBBox] xMin])}] }
set x_pitch [[$tech findLayer Metal4] getPitchX]
if {$x_pitch == 0} { set x_pitch [[$tech findLayer Metal4] getPitch] }

set south_offsets {clk -8 rst_n -48 scan_en -88 test_mode -128}
foreach {port offset} $south_offsets {
  set x [expr {(($column_edge + round($offset * $dbu)) / $x_pitch) * $x_pitch}]
  place_pin -pin_name $port -layer Metal4 -location [list [micron $x] [micron [$die yMin]]] -force_to_die_boundary
}

# Every port placed
set open {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend open [$bterm getName] }
}
if {[llength $open]} { utl::error FLW 124 "ports left unplaced: $open" }
puts "pins: [llength [$block getBTerms]] ports placed"
