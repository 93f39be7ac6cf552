# ======================================================================
# cts_repair.tcl : budgets, SRAM clock lead and repair after the tree
# ======================================================================

# ----------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which
# exists only now. scan_en is left free so that the enable tree, the clock
# gates' test enables and the shift paths get timed and hold repair.
# test_mode stays at 0, because freed it would put the reset bypass under
# the functional 4 ns reset bound, a path that neither mode times.
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
unset_case_analysis [get_ports $::env(SLICE_FREE_PORTS)]

# Shift mode times the removal of rst_n at the synchronizer's own flops,
# which the functional hold exception hides. The exception is lifted so
# that repair pads those two pins as well.
unset_path_exceptions -hold -from [get_ports rst_n]

estimate_parasitics -placement

# ----------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------
# The SRAMs are clocked ahead of the registers, which gives the read path
# (6.4 to 6.7 ns of the period) that much more time and the SRAM inputs
# that much more hold. The tree builder ignores latencies set on pins, so
# the lead is set here. An SRAM that is too early gets buffers ahead of
# its clock pin, and one that is too late moves up one level of the tree.
source $::env(SLICE_CLOCK_TCL)

proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set input  [$driver findITerm A]
    if {$input eq "NULL" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} { return "NULL" }
    return [$input getNet]
  }
  return "NULL"
}

lassign $::env(SLICE_SRAM_LEAD) lead_min lead_max
set block [ord::get_db_block]
set mean  [lindex [register_latency slow] 0]
puts [format "sram lead: register mean latency %.3f ns, window %.2f to %.2f ns" $mean $lead_min $lead_max]

set sram_clock_buffers {}
foreach {inst pin} [sram_clock_pins] {
  set iterm [$inst findITerm A_CLK]
  set start [expr {$mean - [rise_latency $pin slow]}]
  set lead  $start
  for {set step 0} {$step < $::env(SLICE_SRAM_LEAD_STEPS)} {incr step} {
    if {$lead > $lead_max} {
      lassign [$iterm getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell $::env(SLICE_SRAM_CLOCK_BUFFER) -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay]
      lappend sram_clock_buffers $buffer
    } elseif {$lead < $lead_min} {
      set parent [parent_net [$iterm getNet]]
      if {$parent eq "NULL"} break
      $iterm disconnect
      $iterm connect $parent
    } else {
      break
    }
    estimate_parasitics -placement
    set lead [expr {$mean - [rise_latency $pin slow]}]
  }
  puts [format "sram lead: %-42s %.3f ns from the tree, %.3f ns set" [$inst getName] $start $lead]
  if {$lead < $lead_min || $lead > $lead_max} {
    utl::error FLW 203 "[$inst getName] keeps a clock lead of [format %.3f $lead] ns, outside the window"
  }
}
if {[llength $sram_clock_buffers]} { set_dont_touch $sram_clock_buffers }

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] feedthrough.tcl]
feed_check

report_worst_slack -max
report_worst_slack -min
report_tns
