# ======================================================================
# synth.tcl : gatesyn synthesis of one level
# ======================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  puts stderr "synth.tcl: $name is not set"
  exit 1
}

proc read_file_list {path} {
  set files {}
  set handle [open $path r]
  foreach line [split [read $handle] "\n"] {
    regsub {//.*$} $line "" line
    regsub {#.*$} $line "" line
    set line [string trim $line]
    if {$line ne ""} { lappend files $line }
  }
  close $handle
  return $files
}

set top     [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT]
file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
set_thread_count [setting SYNTH_THREADS 1]

# The standard cells come first, since the first library sets the units.
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }

# The technology LEF gives real wires in place of the wire-load model.
read_lef -tech [setting SYNTH_TECH_LEF]
foreach lef [setting SYNTH_LEFS] { read_lef $lef }

set_dont_use -quiet [setting SYNTH_DONT_USE]

# ----------------------------------------------------------------------
# Design rules and registers
# ----------------------------------------------------------------------
# Registers keep their names, their number and their polarity, so that
# the RTL check and the equivalence check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
set blackboxes {}
foreach module [setting SYNTH_BLACKBOX none] {
  if {$module ne "none"} { lappend blackboxes -blackbox $module }
}
read_rtl -top $top {*}$blackboxes {*}[read_file_list [setting SYNTH_FILE_LIST]]

foreach sdc [setting SYNTH_SDC] { read_sdc -read_dir [setting SYNTH_SDC_DIR] $sdc }

# Clock gates
# An always-enabled gate would be dropped, so every instantiated gate is held.
set gates [get_cells -hierarchical -quiet -filter "ref_name == [setting SYNTH_CLOCK_GATE]"]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth.tcl: [llength $gates] clock gates held"

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
synthesize -effort [setting SYNTH_EFFORT medium]

write_netlist $out_dir/$top.v

report_results                     > $out_dir/results.txt
report_cell_usage                  > $out_dir/cell_usage.txt
report_cell_usage -flat            > $out_dir/cell_usage_flat.txt
report_estimate -path_count 4      > $out_dir/estimate.txt
report_checks -path_count 20       > $out_dir/checks.txt
report_memories                    > $out_dir/memories.txt
