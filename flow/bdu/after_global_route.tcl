# ======================================================================
# after_global_route.tcl : trunk trim and antenna repair
# ======================================================================

source $::env(TOP_LATENCY_TCL)

# ----------------------------------------------------------------------
# Trunk trim
# ----------------------------------------------------------------------
# The placement estimate prices the trunk's long Metal5 segments slower
# than the global routes do, so the tree builder leaves the slices' own
# registers early. Here, on the global routes, buffers are added at the
# trunk's root while that brings the slices closer to the hub's registers
# at both corners. A buffer there delays the trunk by less than the root
# stage, which drives a whole segment, so the root stage's delay bounds
# each step.
proc slice_offset {corner libs} {
  lassign [register_latency clk $corner] hub_mean
  set insertion [view_insertion $libs max]
  set sum   0.0
  set count 0
  foreach {inst pin} [clock_pins_of bdu_slice clk] {
    set sum [expr {$sum + [rise_latency $pin clk $corner] + $insertion}]
    incr count
  }
  return [expr {$hub_mean - $sum / $count}]
}

proc offsets {} {
  return [list [slice_offset slow $::env(SLOW_LIB_FILES)] [slice_offset fast $::env(FAST_LIB_FILES)]]
}

set block  [ord::get_db_block]
set root   [$block findInst clk_trunk_root]
set trunk  [[$root findITerm X] getNet]
set master [[$root getMaster] getName]
lassign [$root getLocation] root_x root_y
set location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]

set step {}
foreach corner {slow fast} {
  lappend step [expr {[rise_latency [get_pins clk_trunk_root/X] clk $corner] -
                      [rise_latency [get_pins clk_trunk_root/A] clk $corner]}]
}

# The trunk's cells and nets are held against repair; each edit frees
# the ones it touches and holds them again.
set head  [$root getName]
set trims {}
lassign [offsets] slow fast
puts [format "trunk trim: slices early by %.3f ns (slow) and %.3f ns (fast), steps under %.3f and %.3f ns" \
  $slow $fast {*}$step]
while {$slow > [lindex $step 0] / 2 && $fast > [lindex $step 1] / 2 && [llength $trims] < 4} {
  global_route -start_incremental
  set previous $head
  unset_dont_touch $previous
  $trunk setDoNotTouch 0
  set head [get_full_name [insert_buffer -net [$trunk getName] -buffer_cell $master \
    -location $location -buffer_name clk_trunk_trim -net_name clk_trunk_trim]]
  set_dont_touch [list $previous $head]
  $trunk setDoNotTouch 1
  lappend trims $head
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  lassign [offsets] slow fast
  puts [format "trunk trim: %s, slices early by %.3f ns (slow) and %.3f ns (fast)" $head $slow $fast]
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
# Detailed routing can lengthen a net on the layer that counts, so the
# repair aims 30% under the ratio limits.
repair_antennas $::env(TOP_ANTENNA_CELL) -iterations 5 -ratio_margin $::env(TOP_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
