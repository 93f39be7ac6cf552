# ======================================================================
# pdn.tcl : strip power grid continuing the slices' straps
# ======================================================================

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}      -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}      -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Strap positions from the placed slices
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bdu_slice"} { lappend slices $inst }
}
set first_slice [lindex [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $slices] 0]

proc strap_edges {inst net} {
  set edges {}
  foreach shape [[$inst findITerm $net] getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] eq "TopMetal1"} { lappend edges [$rect xMin] [$rect xMax] }
  }
  return [lsort -integer -unique $edges]
}
set vdd_edges [strap_edges $first_slice VDD]
set vss_edges [strap_edges $first_slice VSS]
set strap_width [expr {double([lindex $vdd_edges 1] - [lindex $vdd_edges 0]) / $dbu}]
set vdd_x       [lindex $vdd_edges 0]
set vss_x       [lindex $vss_edges 0]
set strap_pitch [expr {double([lindex $vdd_edges 2] - $vdd_x) / $dbu}]

# Offsets count from the core's west edge to a strap's centre line; the
# grid starts with whichever net lies first in the slice.
set starts_with POWER
set lead_x $vdd_x
set pair_spacing [expr {double($vss_x - $vdd_x) / $dbu - $strap_width}]
if {$vss_x < $vdd_x} {
  set starts_with GROUND
  set lead_x $vss_x
  set pair_spacing [expr {double($vdd_x - $vss_x) / $dbu - $strap_width}]
}
set strap_offset [expr {fmod(double($lead_x - [$core xMin]) / $dbu + $strap_width / 2.0, $strap_pitch)}]

# Offset of a macro grid, counted from the instance's west edge. The flow
# sources this file inside a procedure, so what the procedure reads is
# global.
set ::pdn_dbu          $dbu
set ::pdn_core_x0      [expr {double([$core xMin]) / $dbu}]
set ::pdn_strap_offset $strap_offset
proc macro_offset {master pitch} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set west [expr {double([[$inst getBBox] xMin]) / $::pdn_dbu}]
      set first [expr {$::pdn_core_x0 + $::pdn_strap_offset}]
      return [expr {fmod(fmod($first - $west, $pitch) + $pitch, $pitch)}]
    }
  }
  error "no instance of $master"
}

puts "bdu: TopMetal1 straps $strap_width um every $strap_pitch um from $strap_offset um, $starts_with first"

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# Metal5 stays out of the core grid: its straps would run parallel to the
# Metal1 rails, and the grid generator then takes every rail as
# unconnected (PDN-0178). Metal5 is laid over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -starts_with $starts_with -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing $pair_spacing -starts_with $starts_with -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------
# Hub SRAMs
# ----------------------------------------------------------------------
# Both hub SRAMs stand turned, so their Metal4 supply stripes run
# east-west, parallel to Metal5, and no via would form there. Upright
# TopMetal1 straps cross them instead, with stacked vias down to Metal4, in
# the periphery band at the pin edge and in the array band behind it. At
# a third of the core pitch every core strap of either net lies in line
# with one of them; the join after the grid bridges each such pair.
set sram_pitch [expr {$strap_pitch / 3.0}]
foreach {grid master} {calib RM_IHPSG13_1P_256x32_c2_bm_bist detbuf RM_IHPSG13_1P_256x64_c2_bm_bist} {
  define_pdn_grid -name $grid -macro -cells $master -orient {R90 R270 MXR90 MYR90} \
    -grid_over_boundary -voltage_domains CORE -starts_with $starts_with
  add_pdn_stripe -grid $grid -layer TopMetal1 -width $strap_width -pitch $sram_pitch \
    -offset [macro_offset $master $sram_pitch] \
    -spacing [expr {$sram_pitch / 2.0 - $strap_width}] -starts_with $starts_with -extend_to_boundary
  add_pdn_connect -grid $grid -layers {Metal4 TopMetal1}
}
