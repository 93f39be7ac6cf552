# ======================================================================
# cts_repair.tcl : constraints after the tree, clock leads and repair
# ======================================================================

source $::env(TOP_LATENCY_TCL)

# ----------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which
# exists only now.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
source [file join [file dirname [info script]] port_hold.tcl]

# Shift paths are repaired in this mode too. scan_en is freed, so that
# the scan data inputs are timed. In shift mode scan_clk drives both the
# core and the APB tree, so the hold checks between clk and pclk, false
# in functional mode, are restored here.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]

estimate_parasitics -placement

lassign [register_latency clk slow] core_mean core_low core_high core_count
puts [format "core tree: %d flops at %.3f to %.3f ns, mean %.3f ns (slow)" $core_count $core_low $core_high $core_mean]

# ----------------------------------------------------------------------
# APB tree delay
# ----------------------------------------------------------------------
# The APB tree is delayed to the core tree's mean, so that the two form
# one balanced tree when scan_clk drives both.
set delay_cell $::env(TOP_CLOCK_DELAY_CELL)
set apb_root   [clock_root_net pclk]
set apb_delays {}
lassign [register_latency pclk slow] apb_mean
set apb_start $apb_mean
foreach iterm [$apb_root getITerms] {
  if {![$iterm isOutputSignal]} continue
  set apb_mux [[$iterm getInst] getName]
  lassign [[$iterm getInst] getLocation] apb_x apb_y
}

# The mux was held for the tree builder; a buffer after it needs it free.
unset_dont_touch $apb_mux
while {$apb_mean < $core_mean - 0.05 && [llength $apb_delays] < 60} {
  lappend apb_delays [insert_buffer -net [$apb_root getName] -buffer_cell $delay_cell \
    -location [list [ord::dbu_to_microns $apb_x] [ord::dbu_to_microns $apb_y]] \
    -buffer_name apb_clock_delay -net_name apb_clock_delay]
  estimate_parasitics -placement
  lassign [register_latency pclk slow] apb_mean
}
set_dont_touch [concat $apb_mux $apb_delays]
puts [format "apb tree: mean %.3f ns from the tree, %.3f ns after %d delay cells (slow)" \
  $apb_start $apb_mean [llength $apb_delays]]
if {$apb_mean < $core_mean - 0.05} {
  utl::warn FLW 321 "APB tree mean of [format %.3f $apb_mean] ns stays under the core tree's"
}

# ----------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------
# Each hub SRAM is clocked ahead of the core registers by a lead in the
# window: one too early gets delay cells in front of its clock pin, one
# too late moves up one level of the tree.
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

lassign $::env(TOP_SRAM_LEAD) lead_min lead_max
set sram_delays {}
foreach {inst pin} [clock_pins_of RM_IHPSG13_* A_CLK] {
  set iterm [$inst findITerm A_CLK]
  set start [expr {$core_mean - [rise_latency $pin clk slow]}]
  set lead  $start
  for {set step 0} {$step < 16} {incr step} {
    if {$lead > $lead_max} {
      lassign [$iterm getAvgXY] found x y
      lappend sram_delays [insert_buffer -buffer_cell $delay_cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay]
    } elseif {$lead < $lead_min} {
      set parent [parent_net [$iterm getNet]]
      if {$parent eq "NULL"} break
      $iterm disconnect
      $iterm connect $parent
    } else {
      break
    }
    estimate_parasitics -placement
    set lead [expr {$core_mean - [rise_latency $pin clk slow]}]
  }
  puts [format "sram lead: %-36s %.3f ns from the tree, %.3f ns set" [$inst getName] $start $lead]
  if {$lead < $lead_min || $lead > $lead_max} {
    utl::warn FLW 322 "[$inst getName] keeps a clock lead of [format %.3f $lead] ns, outside the window"
  }
}
if {[llength $sram_delays]} { set_dont_touch $sram_delays }

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
