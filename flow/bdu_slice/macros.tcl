# ======================================================================
# macros.tcl : SRAM column stacked around three logic bands
# ======================================================================

# Stack from south to north. Each pair of macros faces its pin edge to the
# logic band between them: MX turns a macro's pins up, R0 leaves them down.
set stack {
  {macro  *u_window.u_bank0.*  RM_IHPSG13_1P_512x64_c2_bm_bist  MX}
  {band   1}
  {macro  *u_window.u_bank1.*  RM_IHPSG13_1P_512x64_c2_bm_bist  R0}
  {gap}
  {macro  *u_sums.u_bank0.*    RM_IHPSG13_1P_256x64_c2_bm_bist  MX}
  {band   2}
  {macro  *u_sums.u_bank1.*    RM_IHPSG13_1P_256x64_c2_bm_bist  R0}
  {gap}
  {macro  *u_power.u_mem.*     RM_IHPSG13_1P_64x64_c2_bm_bist   MX}
  {band   3}
  {macro  *u_detect.u_mem.*    RM_IHPSG13_1P_64x64_c2_bm_bist   R0}
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set track_pitch [[[ord::get_db_tech] findLayer Metal3] getPitchY]
if {$track_pitch == 0} { set track_pitch [[[ord::get_db_tech] findLayer Metal3] getPitch] }

proc find_macro {block pattern master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 111 "[llength $found] instances of $master_name match $pattern, one expected"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------
# Heights
# ----------------------------------------------------------------------
set gap        [expr {round($::env(SLICE_MACRO_GAP) * $dbu)}]
set macro_sum  0
set gap_sum    0
set band_count 0
foreach entry $stack {
  switch [lindex $entry 0] {
    macro {
      set inst [find_macro $block [lindex $entry 1] [lindex $entry 2]]
      incr macro_sum [[$inst getMaster] getHeight]
    }
    gap  { incr gap_sum $gap }
    band { incr band_count }
  }
}

# The bands share what the macros and gaps leave of the core height.
set band_height [expr {([$core dy] - $macro_sum - $gap_sum) / $band_count}]
if {$band_height < 40 * $dbu} { utl::error FLW 112 "bands of [expr {$band_height / double($dbu)}] um are too low" }

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
set y [$core yMin]
foreach entry $stack {
  switch [lindex $entry 0] {
    gap  { incr y $gap }
    band { incr y $band_height }
    macro {
      lassign $entry kind pattern master_name orientation
      set inst   [find_macro $block $pattern $master_name]
      set master [$inst getMaster]

      # Flush with the core's east edge, on the site grid
      set x [expr {[$core xMax] - [$master getWidth]}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]

      # Off the track grid, the grid's Metal4 to Metal5 vias fail their checks.
      set y_placed [expr {($y / $track_pitch) * $track_pitch}]

      $inst setOrient $orientation
      $inst setLocation $x $y_placed
      $inst setPlacementStatus FIRM

      set box [$inst getBBox]
      if {[$box xMin] != $x || [$box yMin] != $y_placed} {
        utl::error FLW 113 "[$inst getName] landed at [$box xMin] [$box yMin], not $x $y_placed"
      }
      puts [format "%-48s %s at %.2f %.2f um" [$inst getName] $orientation \
        [expr {$x / double($dbu)}] [expr {$y_placed / double($dbu)}]]
      incr y [$master getHeight]
    }
  }
}

# Bands as placed
set below ""
foreach entry $stack {
  if {[lindex $entry 0] ne "macro"} continue
  set inst [find_macro $block [lindex $entry 1] [lindex $entry 2]]
  if {$below ne "" && [$below getOrient] eq "MX" && [$inst getOrient] eq "R0"} {
    set low  [[$below getBBox] yMax]
    set high [[$inst getBBox] yMin]
    puts [format "band: y %.2f to %.2f um, %.2f um high" \
      [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [expr {($high - $low) / double($dbu)}]]
  }
  set below $inst
}

# ----------------------------------------------------------------------
# Pin-edge halos
# ----------------------------------------------------------------------
# Cells keep clear of each macro's pin edge, so the router reaches the
# Metal2 pins from the band.
set pin_halo [expr {round($::env(SLICE_PIN_HALO) * $dbu)}]
foreach entry $stack {
  if {[lindex $entry 0] ne "macro"} continue
  set inst [find_macro $block [lindex $entry 1] [lindex $entry 2]]
  set box  [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $pin_halo}]
  } else {
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $pin_halo}] [$box xMax] [$box yMin]
  }
}

# ----------------------------------------------------------------------
# Edge halos
# ----------------------------------------------------------------------
# A hard blockage over each macro and its edge halo keeps every cell, fill
# included, off the macro's sides (a fill cell at a corner broke NW.b1).
set edge_halo [expr {round($::env(SLICE_EDGE_HALO) * $dbu)}]
foreach entry $stack {
  if {[lindex $entry 0] ne "macro"} continue
  set inst [find_macro $block [lindex $entry 1] [lindex $entry 2]]
  set box  [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $edge_halo)}] [expr {max([$core yMin], [$box yMin] - $edge_halo)}] \
    [expr {min([$core xMax], [$box xMax] + $edge_halo)}] [expr {min([$core yMax], [$box yMax] + $edge_halo)}]
}
