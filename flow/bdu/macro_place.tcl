# ======================================================================
# macro_place.tcl : slices on the strap pitch, hub SRAMs, keep-outs
# ======================================================================

# The flow sources this file inside a procedure: what the procedures
# below share is global.
set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]
set core    [$::block getCoreArea]

proc to_dbu {value} { return [expr {round($value * $::dbu)}] }
proc to_um  {value} { return [expr {double($value) / $::dbu}] }

set ::core_x0 [to_um [$core xMin]]
set ::core_y0 [to_um [$core yMin]]
set ::core_x1 [to_um [$core xMax]]
set ::core_y1 [to_um [$core yMax]]
set row_height 3.78

proc find_macros {master_pattern name_pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc keep_out {x0 y0 x1 y1 {soft 0}} {
  set x0 [expr {max($x0, $::core_x0)}]
  set y0 [expr {max($y0, $::core_y0)}]
  set x1 [expr {min($x1, $::core_x1)}]
  set y1 [expr {min($y1, $::core_y1)}]
  set blockage [odb::dbBlockage_create $::block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  if {$soft} { $blockage setSoft }
}

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------
set slices {}
foreach inst [find_macros bdu_slice *u_slice*] {
  lappend slices [list [regsub {^.*?(\d+)\D*$} [$inst getName] {\1}] $inst]
}
set slices [lmap pair [lsort -integer -index 0 $slices] {lindex $pair 1}]
if {[llength $slices] != 4} {
  error "expected four bdu_slice instances, found [llength $slices]"
}

# Strap pitch from the slice's own TopMetal1 supply pins
set master [[lindex $slices 0] getMaster]
set strap_x {}
foreach mpin [[$master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "TopMetal1"} { lappend strap_x [$box xMin] }
  }
}
set strap_x [lsort -integer -unique $strap_x]
if {[llength $strap_x] < 2} {
  error "bdu_slice has fewer than two TopMetal1 VDD straps"
}
set strap_pitch [to_um [expr {[lindex $strap_x 1] - [lindex $strap_x 0]}]]

set slice_width  [to_um [$master getWidth]]
set slice_height [to_um [$master getHeight]]
set slice_pitch  [expr {ceil($slice_width / $strap_pitch - 1e-6) * $strap_pitch}]
set slice_gap    [expr {$slice_pitch - $slice_width}]
if {$slice_gap > 20.0} {
  error "slice gap of $slice_gap um on a strap pitch of $strap_pitch um exceeds 20 um"
}

set slice_x0 [expr {$::core_x0 + $::env(HUB_WIDTH)}]
set slice_y0 [expr {$::core_y0 + $::env(SLICE_CHANNEL)}]
if {$slice_y0 + $slice_height > $::core_y1 + 1e-6} {
  error "slices of $slice_height um do not fit above the south channel"
}
if {$slice_x0 + 3 * $slice_pitch + $slice_width > $::core_x1 + 1e-6} {
  error "four slices do not fit east of the hub"
}

set index 0
foreach slice $slices {
  place_at $slice [expr {$slice_x0 + $index * $slice_pitch}] $slice_y0 R0
  incr index
}
puts "bdu: slices at x = $slice_x0 + k * $slice_pitch um, gap $slice_gap um, y = $slice_y0 um"

# ----------------------------------------------------------------------
# Hub SRAMs
# ----------------------------------------------------------------------
set halo $::env(SRAM_HALO)

set detbuf [find_macros RM_IHPSG13_1P_256x64_* *u_detbuf*]
set calib  [find_macros RM_IHPSG13_1P_256x32_* *u_calib*]
if {[llength $detbuf] != 1 || [llength $calib] != 1} {
  error "expected one detection buffer and one calibration table in the hub"
}

# A quarter turn of an SRAM whose pin edge then faces the given side. The
# orientation is picked by where A_CLK lands, not assumed.
proc turn_facing {sram side} {
  foreach orient {R90 R270} {
    $sram setOrient $orient
    $sram setLocation 0 0
    set pin_box [[$sram findITerm A_CLK] getBBox]
    set box [$sram getBBox]
    if {$side eq "west" && [$pin_box xMin] == [$box xMin]} { return $orient }
    if {$side eq "east" && [$pin_box xMax] == [$box xMax]} { return $orient }
  }
  error "no quarter turn puts the pins of [$sram getName] on its $side edge"
}

# Both SRAMs stand turned, since neither fits the hub upright and stacked
# they exceed the core height. Each ends within one row of the core's
# north edge.
proc north_row {height} {
  return [expr {$::core_y0 + floor(($::core_y1 - $::core_y0 - $height) / 3.78) * 3.78}]
}

# Detection buffer along the east side, its pins facing west to the logic
set detbuf_turned [turn_facing $detbuf west]
set detbuf_width  [to_um [[$detbuf getBBox] getDX]]
set detbuf_height [to_um [[$detbuf getBBox] getDY]]
set detbuf_x1 [expr {$slice_x0 - $halo}]
set detbuf_x0 [expr {$detbuf_x1 - $detbuf_width}]
set detbuf_y0 [north_row $detbuf_height]
place_at $detbuf $detbuf_x0 $detbuf_y0 $detbuf_turned

# Calibration table along the west edge at the north, its pins facing
# east, with the clock, test and APB pins below it
set calib_turned [turn_facing $calib east]
set calib_width  [to_um [[$calib getBBox] getDX]]
set calib_height [to_um [[$calib getBBox] getDY]]
set calib_x0 [expr {$::core_x0 + $halo / 3.0}]
set calib_y0 [north_row $calib_height]
place_at $calib $calib_x0 $calib_y0 $calib_turned

set column [expr {$detbuf_x0 - $halo - ($calib_x0 + $calib_width + $halo)}]
if {$column < 100.0} {
  error "the logic column between the hub SRAMs is $column um wide in a hub of $::env(HUB_WIDTH) um"
}
puts "bdu: detection buffer $detbuf_turned at ($detbuf_x0, $detbuf_y0), calibration table $calib_turned at ($calib_x0, $calib_y0), logic column $column um"

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------
foreach sram [concat $detbuf $calib] {
  set box [$sram getBBox]
  keep_out [expr {[to_um [$box xMin]] - $halo}] [expr {[to_um [$box yMin]] - $halo}] \
           [expr {[to_um [$box xMax]] + $halo}] [expr {[to_um [$box yMax]] + $halo}]
}

# Slices: west, east and north; the gaps between them are closed whole.
set slice_halo $::env(SLICE_HALO)
foreach slice $slices {
  set box [$slice getBBox]
  keep_out [expr {[to_um [$box xMin]] - $slice_halo}] [to_um [$box yMin]] \
           [expr {[to_um [$box xMax]] + $slice_halo}] [expr {[to_um [$box yMax]] + $slice_halo}]
}
keep_out $slice_x0 $slice_y0 [expr {$slice_x0 + 3 * $slice_pitch + $slice_width}] [expr {$slice_y0 + $slice_height}]

# South channel: soft, so that only the tree and repair buffers for the
# clock, resets and test controls are legalized there.
keep_out [expr {$slice_x0 - $slice_halo}] $::core_y0 $::core_x1 $slice_y0 1
