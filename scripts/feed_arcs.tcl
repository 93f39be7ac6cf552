# ======================================================================
# feed_arcs.tcl : slice feed-through arcs against their budget
# ======================================================================
# Settings come from the environment: ARCS_ODB, ARCS_LIBS, ARCS_SPEF,
# ARCS_LIMIT (ns), ARCS_OUT. Each broadcast and configuration output is
# timed from its own input, with the port drive and load of the slice's
# constraints and the late derate, as an unconstrained path. The check of
# the slice's port budgets at sign-off removes the common clock path's
# derate, so it lets the arc take more than the strip allows; this holds
# the arc itself to the budget of the strip.

define_corners slow
foreach lib $::env(ARCS_LIBS) { read_liberty $lib }
read_db $::env(ARCS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ARCS_SPEF)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

set limit $::env(ARCS_LIMIT)
set rows {}
set over 0
foreach port [get_ports {bc_out_* cfg_out_*}] {
  set name [get_full_name $port]
  if {![regsub {_out_} $name {_in_} source]} continue
  # The valid vector moves down one bit in each slice, so an output is
  # timed from every input bit of its field.
  regsub {\[[0-9]+\]$} $source {[*]} field
  set input [get_ports -quiet $source]
  if {![llength $input]} { utl::error FLW 185 "$name has no input $source" }
  set input [get_ports $field]
  with_output_to_variable text {
    report_checks -unconstrained -path_delay max -from $input -to $port -format end -digits 3
  }
  if {![regexp {\n\S+ \(output\)\s+\S+\s+(-?[0-9.]+)} $text -> arc]} {
    # A bit that the RTL ties off has no arc
    if {[regexp {No paths found} $text]} { lappend rows [list $name -] ; continue }
    utl::error FLW 186 "no arc read from $source to $name: $text"
  }
  lappend rows [list $name $arc]
  if {$arc > $limit} { incr over }
}
if {![llength $rows]} { utl::error FLW 187 "no feed-through output found" }

set timed [lsearch -all -inline -not -index 1 $rows -]
set sorted [lsort -real -decreasing -index 1 $timed]
set file [open $::env(ARCS_OUT) w]
puts $file "feed-through arcs at slow with the late derate, limit $limit ns"
puts $file [format "%-28s %8s" output arc]
foreach row [lrange $sorted 0 9] { puts $file [format "%-28s %8.3f" {*}$row] }
puts $file "arcs timed: [llength $timed], without an arc: [expr {[llength $rows] - [llength $timed]}], over the limit: $over"
puts $file "verdict [expr {$over ? "FAIL" : "PASS"}]"
close $file
if {$over} { utl::error FLW 188 "$over feed-through arcs over $limit ns" }
