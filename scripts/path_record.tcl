# ======================================================================
# path_record.tcl : worst slack of the grade's bounding path classes
# ======================================================================
# Settings come from the environment: RECORD_ODB, RECORD_SDC, RECORD_LIBS,
# RECORD_PARASITICS (placement, global_routing or a SPEF file),
# RECORD_LEVEL (slice or top), RECORD_OUT, PLATFORM_DIR. At placement the
# clocks are ideal, as in the flow's own report; from the tree on they are
# propagated and the port budgets follow the tree.

set parasitics $::env(RECORD_PARASITICS)
define_corners slow
foreach lib $::env(RECORD_LIBS) { read_liberty $lib }
read_db $::env(RECORD_ODB)
if {$parasitics ne "placement"} { set ::clock_tree_built 1 }
read_sdc $::env(RECORD_SDC)
if {$parasitics ne "placement"} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl
switch $parasitics {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default        { read_spef $parasitics }
}

# Pins of the SRAMs whose instance names match a pattern
proc sram_pins {pattern names} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || ![string match $pattern [$inst getName]]} continue
    foreach name $names {
      foreach pin [get_pins -quiet "[$inst getName]/$name"] { lappend found $pin }
    }
  }
  if {![llength $found]} { utl::error FLW 181 "no SRAM pin $names on $pattern" }
  return $found
}

# Worst slack and endpoint of one class, or a failure where none is timed
proc worst {name args} {
  with_output_to_variable text { report_checks -path_delay max {*}$args -format end -group_path_count 1 -digits 3 }
  set best ""
  foreach {match endpoint value} [regexp -all -inline {\n(\S+)[^\n]*?\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$best eq "" || $value < [lindex $best 1]} { set best [list $endpoint $value] }
  }
  if {$best eq ""} { utl::error FLW 182 "$name: no path timed" }
  return [list $name {*}$best]
}

set inputs  {A_ADDR* A_DIN* A_MEN A_WEN A_REN A_BM*}
set rows {}
if {$::env(RECORD_LEVEL) eq "slice"} {
  lappend rows [worst "window read (512x64 data out)" -through [sram_pins u_window.* {A_DOUT*}]]
  lappend rows [worst "sum read (sum bank data out)" -through [sram_pins u_sums.* {A_DOUT*}]]
  lappend rows [worst "512x64 inputs" -to [sram_pins u_window.* $inputs]]
  lappend rows [worst "sum bank inputs" -to [sram_pins u_sums.* $inputs]]
  lappend rows [worst "detect state SRAM inputs" -to [sram_pins u_detect.* $inputs]]
  lappend rows [worst "feed-through" -from [get_ports {bc_in_* cfg_in_*}] -to [get_ports {bc_out_* cfg_out_*}]]
  lappend rows [worst "inputs to registers" -from [all_inputs] -to [all_registers -data_pins]]
  lappend rows [worst "registers to outputs" -from [all_registers -clock_pins] -to [all_outputs]]
} else {
  lappend rows [worst "hub SRAM enables (A_MEN)" -to [sram_pins u_* {A_MEN}]]
  lappend rows [worst "hub SRAM other inputs" -to [sram_pins u_* {A_ADDR* A_DIN* A_WEN A_REN A_BM*}]]
  lappend rows [worst "hub SRAM data out" -through [sram_pins u_* {A_DOUT*}]]
  lappend rows [worst "det_ready to registers" -from [get_ports det_ready] -to [all_registers -data_pins]]
  lappend rows [worst "core inputs to registers" -from [get_ports {bf_* det_*}] -to [all_registers -data_pins]]
  lappend rows [worst "registers to core outputs" -from [all_registers -clock_pins] -to [get_ports {bf_* det_*}]]
  lappend rows [worst "into the slices" -to [get_pins u_slice*/*]]
  lappend rows [worst "out of the slices" -through [get_pins -quiet u_slice*/res_out_*]]
}
with_output_to_variable total { report_worst_slack -max -digits 3 }
regexp {(-?[0-9.]+)\s*$} [string trim $total] -> wns
lappend rows [list "all paths" "" $wns]

set file [open $::env(RECORD_OUT) w]
puts $file [format "%-34s %9s  %s" class slack endpoint]
foreach row $rows {
  lassign $row name endpoint value
  puts $file [format "%-34s %9.3f  %s" $name $value $endpoint]
}
close $file
