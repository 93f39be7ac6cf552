# ======================================================================
# timing.tcl : top stage timing in one mode at one corner
# ======================================================================

# One session per mode and corner, with that corner's libraries alone,
# as at sign-off. The parasitics are placement, global_routing or a SPEF.
set stage   $::env(REPORT_STAGE)
set mode    $::env(REPORT_MODE)
set corner  $::env(REPORT_CORNER)
set reports $::env(REPORT_OUT)/reports
set prefix  $reports/${stage}_${mode}_${corner}
file mkdir $reports

define_corners $corner
foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_ODB)

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(REPORT_PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default        { read_spef $::env(REPORT_PARASITICS) }
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------
proc figure {command} {
  with_output_to_variable text { {*}$command -digits 3 }
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} { return "-" }
  return $value
}

set handle [open $prefix.txt w]
foreach {name command} {
  setup_wns {report_worst_slack -max}
  setup_tns {report_tns -max}
  hold_wns  {report_worst_slack -min}
  hold_tns  {report_tns -min}
} {
  puts $handle [format "%-12s %10s" $name [figure $command]]
}
close $handle

report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $prefix.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $prefix.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > ${prefix}_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> ${prefix}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt

if {$mode ne "func"} { exit }

# ----------------------------------------------------------------------
# Clock arrival, functional mode
# ----------------------------------------------------------------------
source $::env(TOP_LATENCY_TCL)

lassign [register_latency clk $corner] core_mean core_low core_high core_count
lassign [register_latency pclk $corner] apb_mean apb_low apb_high apb_count

set handle [open ${prefix}_clock.txt w]
puts $handle [format "%-44s %8.3f" "core flops, mean arrival (ns)" $core_mean]
puts $handle [format "%-44s %8.3f" "core flops, spread (ns)" [expr {$core_high - $core_low}]]
puts $handle [format "%-44s %8.3f" "APB flops, mean arrival (ns)" $apb_mean]
puts $handle [format "%-44s %8.3f" "APB flops, spread (ns)" [expr {$apb_high - $apb_low}]]
foreach {inst pin} [clock_pins_of RM_IHPSG13_* A_CLK] {
  puts $handle [format "%-44s %8.3f" "[$inst getName] lead (ns)" [expr {$core_mean - [rise_latency $pin clk $corner]}]]
}
set low  [view_insertion $::env(REPORT_LIBS) min]
set high [view_insertion $::env(REPORT_LIBS) max]
puts $handle [format "%-44s %8.3f to %.3f" "slice view insertion, min to max (ns)" $low $high]
foreach {inst pin} [clock_pins_of bdu_slice clk] {
  set arrival [rise_latency $pin clk $corner]
  puts $handle [format "%-44s %8.3f, with the view's maximum %.3f" "[$inst getName]/clk arrival (ns)" $arrival [expr {$arrival + $high}]]
}
close $handle
report_clock_skew -digits 3 >> ${prefix}_clock.txt
report_clock_skew -include_internal_latency -digits 3 >> ${prefix}_clock.txt

# ----------------------------------------------------------------------
# Test controls and resets
# ----------------------------------------------------------------------
# Buffers, levels, widest fanout and sinks of the buffer tree behind a port
proc port_tree {port} {
  set nets    [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set buffers 0
  set levels  0
  set widest  0
  set sinks   0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        incr loads
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          incr sinks
          continue
        }
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next]} { incr levels }
    set nets $next
  }
  return [list $buffers $levels $widest $sinks]
}

set handle [open ${prefix}_clock.txt a]
puts $handle ""
foreach port {scan_en test_mode rst_n presetn} {
  lassign [port_tree $port] buffers levels widest sinks
  puts $handle [format "%-10s tree: %4d buffers, %2d levels, widest fanout %2d, %4d sinks" \
    $port $buffers $levels $widest $sinks]
}
close $handle

# ----------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------
# Utilization counts standard cells, fill aside, over the rows' area.
set block     [ord::get_db_block]
set dbu2      [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0.0
set row_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu2}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * double([$box getDY]) / $dbu2}]
}
set handle [open ${prefix}_area.txt w]
puts $handle [format "%-36s %12.0f" "standard-cell area, fill aside (um2)" $cell_area]
puts $handle [format "%-36s %12.0f" "row area (um2)" $row_area]
puts $handle [format "%-36s %12.1f" "utilization (%)" [expr {100.0 * $cell_area / $row_area}]]
close $handle
report_design_area >> ${prefix}_area.txt
report_cell_usage >> ${prefix}_area.txt
