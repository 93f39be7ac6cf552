# ======================================================================
# timing.tcl : slice stage timing in one mode at one corner
# ======================================================================

# Settings come from the environment: REPORT_ODB, REPORT_STAGE, REPORT_MODE,
# REPORT_SDC, REPORT_CORNER, REPORT_LIBS, REPORT_PARASITICS (placement,
# global_routing or a SPEF file), REPORT_OUT, PLATFORM_DIR, SLICE_CLOCK_TCL.

set out    $::env(REPORT_OUT)/reports
set stage  $::env(REPORT_STAGE)
set mode   $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set prefix $out/${stage}_${mode}_${corner}
file mkdir $out

define_corners $corner
foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_ODB)

# Port budgets follow the tree, as at sign-off.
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
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
    utl::error FLW 211 "no figure in the output of $command: $text"
  }
  return $value
}

# Worst setup slack over every path group between two sets of pins, or a
# dash where no path joins them
proc class_slack {from to} {
  with_output_to_variable text {
    report_checks -path_delay max -from $from -to $to -format end -group_path_count 1 -digits 3
  }
  set worst "-"
  foreach {match value} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "-" || $value < $worst} { set worst $value }
  }
  return $worst
}

set clock_pins [all_registers -clock_pins]
set data_pins  [all_registers -data_pins]

set figures [list \
  setup_wns      [figure {report_worst_slack -max}] \
  setup_tns      [figure {report_tns -max}] \
  hold_wns       [figure {report_worst_slack -min}] \
  hold_tns       [figure {report_tns -min}] \
  setup_reg_reg  [class_slack $clock_pins $data_pins] \
  setup_in_reg   [class_slack [all_inputs] $data_pins] \
  setup_reg_out  [class_slack $clock_pins [all_outputs]] \
  setup_in_out   [class_slack [all_inputs] [all_outputs]]]

set file [open $prefix.txt w]
foreach {name value} $figures {
  puts $file [format "%-24s %10s" $name $value]
}
close $file

report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $prefix.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $prefix.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > ${prefix}_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> ${prefix}_paths.txt

# ----------------------------------------------------------------------
# Clock, area and limits, once a stage
# ----------------------------------------------------------------------
# Buffers, levels, largest fanout and sinks of the tree below a port
proc fanout_tree {port} {
  set level   [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set buffers 0
  set levels  0
  set widest  0
  set sinks   0
  while {[llength $level]} {
    set next {}
    foreach net $level {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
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
    set level $next
  }
  return [list $buffers $levels $widest $sinks]
}

if {$mode eq "func"} {
  source $::env(SLICE_CLOCK_TCL)
  lassign [register_latency $corner] mean low high count
  set file [open ${prefix}_clock.txt w]
  puts $file [format "%-42s %8.3f" "register latency mean (ns)" $mean]
  puts $file [format "%-42s %8.3f" "register latency spread (ns)" [expr {$high - $low}]]
  foreach {inst pin} [sram_clock_pins] {
    puts $file [format "%-42s %8.3f" "[$inst getName] lead (ns)" [expr {$mean - [rise_latency $pin $corner]}]]
  }
  close $file
  report_clock_skew -digits 3 >> ${prefix}_clock.txt
  set file [open ${prefix}_clock.txt a]

  # Buffer trees of the test controls and the reset
  foreach port {scan_en test_mode rst_n} {
    lassign [fanout_tree $port] buffers levels widest sinks
    puts $file [format "%-10s tree: %5d buffers, %2d levels, largest fanout %3d, %5d sinks" \
      $port $buffers $levels $widest $sinks]
  }
  close $file

  report_design_area > ${prefix}_area.txt
  report_cell_usage >> ${prefix}_area.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt

  # scan_en is constant in both modes; its own paths are timed with the
  # case analysis lifted, last, since the session's figures are written.
  unset_case_analysis [get_ports scan_en]
  report_checks -path_delay max -from [get_ports scan_en] -format end -group_path_count 3 -digits 3 \
    >> ${prefix}_clock.txt
}
