# ======================================================================
# eco.tcl : timing and limit repair on the routed slice
# ======================================================================

# Settings come from the environment: ECO_IN, ECO_OUT, ECO_SDC, ECO_SPEF_SLOW,
# ECO_SPEF_FAST,
# ECO_LIBS_SLOW, ECO_LIBS_FAST, ECO_SETUP_MARGIN, ECO_SETUP_FREE, ECO_HOLD_MARGIN,
# CAP_MARGIN, SLEW_MARGIN, ECO_CLOCK_SLEW, ECO_CLOCK_BUFFER, FASTROUTE_TCL,
# FILL_CELLS, OR_SEED, PLATFORM_DIR.

# ----------------------------------------------------------------------
# Design and extracted wires
# ----------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Nets that the repair adds or changes are estimated; the rest keep the
# extraction of the routed layout.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_capacitance -max_slew -violators

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# Sign-off holds the clock slew at a register to 150 ps at the typical
# corner, which the flow does not time. One leaf of the slice of the
# lost-ping mend reached three registers 230 um from its inverter at
# 305 ps there, 0.39 ns at the slow corner, where every other register
# read at most 0.21 ns. Register clock pins over ECO_CLOCK_SLEW at the
# slow corner take a buffer of their own leaf, placed at their centre.
set late [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW)} { continue }
  dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
}
set split 0
dict for {net pins} $late {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
    set x [expr {$x + [ord::dbu_to_microns [lindex $location 0]] / [llength $pins]}]
    set y [expr {$y + [ord::dbu_to_microns [lindex $location 1]] / [llength $pins]}]
  }
  insert_buffer -load_pins $pins -buffer_cell $::env(ECO_CLOCK_BUFFER) -location [list $x $y] \
    -buffer_name clock_leaf_$split -net_name clock_leaf_$split
  puts "eco: clock leaf $net split for [llength $pins] registers at ([format %.1f $x], [format %.1f $y])"
  incr split
}
puts "eco: $split clock leaves split"

repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)

# Output ports whose paths setup repair leaves alone (ECO_SETUP_FREE, may
# be empty). The feed-through chains are held against repair, so where
# their flow timing misses, the worst slack that the repair weighs its
# steps by stays theirs and it stops before the register paths. In this
# session alone their setup is not timed; the final reports time it.
if {[info exists ::env(ECO_SETUP_FREE)] && [string trim $::env(ECO_SETUP_FREE)] ne ""} {
  set free [get_ports $::env(ECO_SETUP_FREE)]
  set_false_path -setup -to $free
  puts "eco: setup repair leaves [llength $free] output ports alone: $::env(ECO_SETUP_FREE)"
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------
detailed_route -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 \
  -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt

source [file join [file dirname [info script]] fill_corners.tcl]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file [file rootname $::env(ECO_OUT)]_antennas.log

write_db $::env(ECO_OUT)
write_def [file rootname $::env(ECO_OUT)].def
