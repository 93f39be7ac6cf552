# ======================================================================
# antennas.tcl : last design repair and antennas on the global routes
# ======================================================================

# ----------------------------------------------------------------------
# SRAM inputs driven across the macro column
# ----------------------------------------------------------------------
# Where an SRAM input is driven from another band, its wire runs over the
# macros, where no buffer can stand, and its slew missed the pin's limit
# however strong the driver (u_power.u_mem, fed from band 2). Each such pin
# gets a buffer beside it, outside the pin-edge blockage.
set block  [ord::get_db_block]
set offset [ord::microns_to_dbu [expr {$::env(SLICE_PIN_HALO) + $::env(SLICE_EDGE_HALO)}]]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]} }]
set height [[[ord::get_db] findMaster $::env(SLICE_MACRO_BUFFER)] getHeight]

proc crosses_macro {macros x y1 y2} {
  set low  [expr {min($y1, $y2) + [ord::microns_to_dbu 1.0]}]
  set high [expr {max($y1, $y2) - [ord::microns_to_dbu 1.0]}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMax] > $low && [$box yMin] < $high && $x >= [$box xMin] && $x <= [$box xMax]} { return 1 }
  }
  return 0
}

global_route -start_incremental
set far_pins {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver "NULL"
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {![crosses_macro $macros $driver_x $driver_y $pin_y]} continue

    if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMax] + $offset}]
    } else {
      set y [expr {[$box yMin] - $offset - $height}]
    }
    set name [string map {[ \\[ ] \\]} "[$macro getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $::env(SLICE_MACRO_BUFFER) -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $y]] \
      -buffer_name macro_input -net_name macro_input
    lappend far_pins $name
  }
}
detailed_placement
global_route -end_incremental
puts "sram inputs driven across the macro column: [llength $far_pins] buffered"

# ----------------------------------------------------------------------
# Limits after the timing repair
# ----------------------------------------------------------------------
# Timing repair on the global routes comes after the design repair and
# left a flop output at 320 fF against its limit of 300. The design repair
# runs once more on the final routes, and the nets it changes are routed
# again.
estimate_parasitics -global_routing
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

source [file join [file dirname [info script]] feedthrough.tcl]
feed_check

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# Repair aims 30% under the ratio limits, since detailed routing can
# lengthen a net's wire on the layer that counts.
repair_antennas $::env(SLICE_ANTENNA_CELL) -iterations 5 -ratio_margin $::env(SLICE_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
