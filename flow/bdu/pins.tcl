# ======================================================================
# pins.tcl : top pins by interface edge
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  $::env(SRAM_HALO)

proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}

# Bus bits in index order, scalars after their bus, for ordered pin groups
proc ordered_ports {patterns} {
  set keyed {}
  foreach name [ports_like $patterns] {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      lappend keyed [list $base $index $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  set names {}
  foreach entry [lsort -command compare_port $keyed] { lappend names [lindex $entry 2] }
  return $names
}

proc compare_port {first second} {
  set by_base [string compare [lindex $first 0] [lindex $second 0]]
  if {$by_base != 0} { return $by_base }
  return [expr {[lindex $first 1] - [lindex $second 1]}]
}

proc macro_box {master_pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} { return [$inst getBBox] }
  }
  error "no instance of $master_pattern"
}

# ----------------------------------------------------------------------
# Hub extent from the placed macros
# ----------------------------------------------------------------------
set slice_west [expr {1e12}]
set east_slice ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bdu_slice"} continue
  set slice_west  [expr {min($slice_west, [[$inst getBBox] xMin])}]
  set slice_south [[$inst getBBox] yMin]
  if {$east_slice eq "" || [[$inst getBBox] xMin] > [[$east_slice getBBox] xMin]} { set east_slice $inst }
}
set calib  [macro_box RM_IHPSG13_1P_256x32_*]
set detbuf [macro_box RM_IHPSG13_1P_256x64_*]

# ----------------------------------------------------------------------
# West: clocks, resets, test and APB, below the calibration table
# ----------------------------------------------------------------------
# The clocks enter level with the south channel, where the clock trunk to
# the slices starts.
set west_top [expr {[um [$calib yMin]] - $halo}]
set_io_pin_constraint -region "left:[um [$core yMin]]-[um $slice_south]" -pin_names \
  [ports_like {clk pclk scan_clk}]
# Buses keep their bit order along the edge, for the neighbours' pin orders.
set_io_pin_constraint -region "left:[um $slice_south]-$west_top" -group -order -pin_names \
  [ordered_ports {rst_n presetn scan_en test_mode scan_in* apb_*}]

# ----------------------------------------------------------------------
# South: beamformer stream beside slice 0
# ----------------------------------------------------------------------
# The stream enters below the logic column and the buffer, next to the
# ingress and slice 0's broadcast pins.
set_io_pin_constraint -region "bottom:[expr {[um [$calib xMax]] + $halo}]-[expr {[um $slice_west] - $halo}]" \
  -group -order -pin_names [ordered_ports {bf_*}]

# ----------------------------------------------------------------------
# North: detection stream, between the two hub SRAMs
# ----------------------------------------------------------------------
set_io_pin_constraint -region "top:[expr {[um [$calib xMax]] + $halo}]-[expr {[um [$detbuf xMin]] - $halo}]" \
  -group -order -pin_names [ordered_ports {det_*}]

# ----------------------------------------------------------------------
# East: scan outputs, level with the last slice's scan_out pins
# ----------------------------------------------------------------------
set low  1e12
set high 0
foreach iterm [$east_slice getITerms] {
  if {![string match scan_out* [[$iterm getMTerm] getName]]} continue
  set box [$iterm getBBox]
  set low  [expr {min($low, [$box yMin])}]
  set high [expr {max($high, [$box yMax])}]
}
set_io_pin_constraint -region "right:[expr {[um $low] - 5.0}]-[expr {[um $high] + 5.0}]" \
  -group -order -pin_names [ordered_ports {scan_out*}]
