# ======================================================================
# flat_timing.tcl : flat timing of the top and its slices
# ======================================================================

# Settings come from the environment: FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST,
# FLAT_TOP_SPEF, FLAT_SLICE_SPEF, FLAT_SDC, FLAT_MODE, FLAT_CORNER,
# FLAT_LIBS, FLAT_STAGE, FLAT_PENDING and FLAT_OUT.
# Exit status: 0 passed or listed as open, 1 failed, 2 could not run.

set report_lines {}

proc note {name value} {
  lappend ::report_lines [format "%-14s %s" $name $value]
}

proc finish {status verdict} {
  note verdict $verdict
  set handle [open $::env(FLAT_OUT) w]
  puts $handle [join $::report_lines \n]
  close $handle
  puts [join $::report_lines \n]
  exit $status
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_SDC
              FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_STAGE FLAT_PENDING FLAT_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "flat_timing: $name is not set"
    exit 2
  }
}

# A final run reads extracted SPEF with the clock trees propagated. A
# placed run reads SPEF estimated from placement, before any tree, with
# ideal clocks; its tie nets are not estimated and are counted apart.
switch $::env(FLAT_STAGE) {
  final   { set final 1 }
  placed  { set final 0 }
  default { puts "flat_timing: FLAT_STAGE is final or placed, not $::env(FLAT_STAGE)"; exit 2 }
}

file mkdir [file dirname $::env(FLAT_OUT)]
note mode       $::env(FLAT_MODE)
note corner     $::env(FLAT_CORNER)
note netlists   "$::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST)"
note spef       "$::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF)"
note parasitics [expr {$final ? "extracted" : "estimated from placement"}]
note clocks     [expr {$final ? "propagated" : "ideal"}]

set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_SPEF) \
                 $::env(FLAT_SLICE_SPEF) $::env(FLAT_SDC) $::env(FLAT_PENDING) {*}$::env(FLAT_LIBS)]
set missing {}
foreach path $inputs {
  if {![file readable $path] || [file size $path] == 0} { lappend missing $path }
}
if {[llength $missing]} {
  note missing [join $missing " "]
  finish 2 "NOT RUN (missing input)"
}

# ----------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------
set status [catch {
  define_corners $::env(FLAT_CORNER)
  foreach lib $::env(FLAT_LIBS) { read_liberty $lib }

  # The slice netlist defines the module bdu_slice that the top instantiates
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design bdu

  set slices {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "bdu_slice"} { lappend slices [get_full_name $cell] }
  }
  if {![llength $slices]} { error "the top holds no instance of bdu_slice" }
  note slices [join [lsort $slices] " "]

  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices { read_spef -path $slice $::env(FLAT_SLICE_SPEF) }

  # Port budgets follow the tree once it is built, as at sign-off
  set ::clock_tree_built $final
  read_sdc $::env(FLAT_SDC)
  if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

  # The SDC's port loads are timed right only once the top's SPEF is read
  # after them, so it is read a second time.
  read_spef $::env(FLAT_TOP_SPEF)
} message]
if {$status} {
  note error [string map {\n " "} $message]
  finish 2 "NOT RUN (design or constraints not read)"
}

# ----------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set prefix [file rootname $::env(FLAT_OUT)]
set handle [open ${prefix}_annotation.txt w]
puts $handle $annotation
close $handle

if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  note annotation "report not understood, see [file tail ${prefix}_annotation.txt]"
  finish 2 "NOT RUN (annotation report not read)"
}

# Only drivers with loads count. A driver whose cell has no input (a tie
# cell) sets a constant, which a placed run leaves unestimated.
set unloaded 0
set constant 0
set unannotated {}
set partial_names {}
set section none
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match "Found * partially unannotated drivers*" $name]} { set section partial; continue }
  if {[string match "Found * unannotated drivers*" $name]} { set section whole; continue }
  if {$name eq ""} continue
  if {$section eq "partial"} { lappend partial_names $name; continue }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} {
    note annotation "driver $name not found in the design"
    finish 2 "NOT RUN (annotation report not read)"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unloaded
    continue
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne "" && ![llength [get_lib_pins -quiet -of_objects [get_lib_cells -of_objects $cell] -filter "direction == input"]]} {
    incr constant
    if {!$final} continue
  }
  lappend unannotated $name
}
set sorted [expr {$unloaded + ($final ? 0 : $constant) + [llength $unannotated]}]
if {$listed != $sorted} {
  note annotation "$listed drivers counted, $sorted listed"
  finish 2 "NOT RUN (annotation report not read)"
}
note unannotated "[llength $unannotated] loaded drivers without parasitics"
if {[llength $unannotated]} {
  note first [join [lrange $unannotated 0 9] " "]
}
note unloaded    "$unloaded drivers without loads, not judged"
if {!$final} {
  note tie_nets  "$constant tie-cell nets, not estimated from placement, not judged"
}
if {[llength $partial_names] != $partial} {
  note annotation "$partial drivers annotated in part counted, [llength $partial_names] listed"
  finish 2 "NOT RUN (annotation report not read)"
}
if {$partial} {
  note partial "$partial drivers annotated in part: [join [lrange $partial_names 0 9] " "]"
  lappend unannotated {*}$partial_names
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------
set figures {}
foreach {name command} {
  setup_wns {report_worst_slack -max -digits 3}
  setup_tns {report_tns -max -digits 3}
  hold_wns  {report_worst_slack -min -digits 3}
  hold_tns  {report_tns -min -digits 3}
} {
  with_output_to_variable text { {*}$command }
  if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} [string trim $text] -> value]} {
    note $name "not read from '[string trim $text]'"
    finish 2 "NOT RUN (slack not read)"
  }
  dict set figures $name $value
  note $name "$value ns"
}
with_output_to_variable text { report_checks -path_delay max -format end -group_path_count 1 }
if {![regexp {\(MET\)|\(VIOLATED\)} $text]} {
  note paths "no constrained path found"
  finish 2 "NOT RUN (nothing timed)"
}

foreach {name delay} {setup_path max hold_path min} {
  with_output_to_variable text { report_checks -path_delay $delay -sort_by_slack -group_path_count 1 -digits 3 }
  if {[regexp {Startpoint: (\S+)} $text -> from] && [regexp {Endpoint: (\S+)} $text -> to]} {
    note $name "$from to $to"
  }
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 3 > ${prefix}_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 3 >> ${prefix}_paths.txt

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
set pending 0
set handle [open $::env(FLAT_PENDING) r]
foreach line [split [read $handle] \n] {
  if {[regexp {^flat_timing\s} $line]} { set pending 1 }
}
close $handle

set negative [expr {[dict get $figures setup_wns] < 0 || [dict get $figures hold_wns] < 0}]
if {[llength $unannotated]} {
  finish 1 "FAIL (nets without parasitics)"
}
if {$negative && !$pending} {
  finish 1 "FAIL (negative slack, no row flat_timing in [file tail $::env(FLAT_PENDING)])"
}
if {$negative} {
  finish 0 "OPEN (negative slack, listed as flat_timing in [file tail $::env(FLAT_PENDING)])"
}
finish 0 "PASS"
