# ======================================================================
# path_record.tcl : worst slack of the grade's bounding path classes
# ======================================================================
# Settings come from the environment: RECORD_ODB, RECORD_SDC, RECORD_LIBS,
# RECORD_PARASITICS (placement, global_routing or a SPEF file),
# RECORD_CLOCKS (ideal or propagated), RECORD_LEVEL (slice or top),
# RECORD_OUT, PLATFORM_DIR, and at the top RECORD_SLICE_LATENCY, the
# slice's mean register latency behind its clock pin, and RECORD_BC_BUDGET,
# the slice's input budget of the broadcast. Ideal clocks serve
# before the tree, as in the flow's own report; with the tree the port
# budgets follow it.

set parasitics $::env(RECORD_PARASITICS)
define_corners slow
foreach lib $::env(RECORD_LIBS) { read_liberty $lib }
read_db $::env(RECORD_ODB)
set propagated [expr {$::env(RECORD_CLOCKS) eq "propagated"}]
if {$propagated} { set ::clock_tree_built 1 }
read_sdc $::env(RECORD_SDC)
if {$propagated} { set_propagated_clock [all_clocks] }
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

# Enable pins of the clock gates
proc gate_enables {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { lappend found [get_pins "[$inst getName]/GATE"] }
  }
  if {![llength $found]} { utl::error FLW 189 "no clock gate found" }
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

set inputs {A_ADDR* A_DIN* A_MEN A_WEN A_REN A_BM*}
set rows {}
if {$::env(RECORD_LEVEL) eq "slice"} {
  lappend rows [worst "registers to registers" -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  foreach {label pattern} {"window bank 0" u_window.u_bank0.* "window bank 1" u_window.u_bank1.*
                           "sum bank 0" u_sums.u_bank0.* "sum bank 1" u_sums.u_bank1.*
                           "power memory" u_power.u_mem.* "detection state" u_detect.u_mem.*} {
    lappend rows [worst "$label read" -through [sram_pins $pattern {A_DOUT*}]]
    lappend rows [worst "$label inputs" -to [sram_pins $pattern $inputs]]
  }
  lappend rows [worst "clock-gate enables" -to [gate_enables]]
  lappend rows [worst "feed-through" -from [get_ports {bc_in_* cfg_in_*}] -to [get_ports {bc_out_* cfg_out_*}]]
  lappend rows [worst "inputs to registers" -from [all_inputs] -to [all_registers -data_pins]]
  lappend rows [worst "registers to outputs" -from [all_registers -clock_pins] -to [all_outputs]]
} else {
  lappend rows [worst "registers to registers" -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  foreach {label pattern} {"detection buffer" u_detbuf.u_mem.* "calibration table" u_calib.u_mem.*} {
    lappend rows [worst "$label enable (A_MEN)" -to [sram_pins $pattern {A_MEN}]]
    lappend rows [worst "$label other inputs" -to [sram_pins $pattern {A_ADDR* A_DIN* A_WEN A_REN A_BM*}]]
    lappend rows [worst "$label read" -through [sram_pins $pattern {A_DOUT*}]]
  }
  lappend rows [worst "clock-gate enables" -to [gate_enables]]
  lappend rows [worst "det_ready to registers" -from [get_ports det_ready] -to [all_registers -data_pins]]
  lappend rows [worst "core inputs to registers" -from [get_ports {bf_* det_*}] -to [all_registers -data_pins]]
  lappend rows [worst "registers to core outputs" -from [all_registers -clock_pins] -to [get_ports {bf_* det_*}]]
  lappend rows [worst "into the slices" -to [get_pins u_slice*/*]]
  # Broadcast at each slice's west edge after that slice's registers'
  # mean clock arrival, against the slice's input budget (RECORD_BC_BUDGET)
  if {$propagated} {
    foreach slice {0 1 2 3} {
      with_output_to_variable text { report_arrival -digits 4 [get_pins u_slice$slice/clk] }
      if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 183 "no clock arrival at u_slice$slice/clk"
      }
      set clock [expr {($early + $late) / 2.0 + $::env(RECORD_SLICE_LATENCY)}]
      set latest -1e9
      set latest_pin ""
      foreach pin [get_pins "u_slice$slice/bc_in_* u_slice$slice/cfg_in_*"] {
        with_output_to_variable text { report_arrival -digits 4 $pin }
        foreach {match rise fall} [regexp -all -inline {r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $text] {
          foreach value [list $rise $fall] {
            if {$value > $latest} { set latest $value; set latest_pin [get_full_name $pin] }
          }
        }
      }
      if {$latest_pin eq ""} { utl::error FLW 184 "no arrival at slice $slice's broadcast pins" }
      lappend rows [list "broadcast at slice $slice, [format %.3f [expr {$latest - $clock}]] ns" $latest_pin \
        [expr {$::env(RECORD_BC_BUDGET) - ($latest - $clock)}]]
    }
  }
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
