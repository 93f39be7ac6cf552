# ======================================================================
# clock_lead.tcl : clock arrival of the registers and SRAMs
# ======================================================================

# Mean of early and late rising arrival at a clock pin, in the scene given
proc rise_latency {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 201 "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean arrival over the scan flops, and its spread
proc register_latency {scene} {
  set sum   0.0
  set count 0
  set low   1e9
  set high  -1e9
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match sg13g2_sdf* [get_property [$pin instance] ref_name]]} continue
    set latency [rise_latency $pin $scene]
    set sum  [expr {$sum + $latency}]
    set low  [expr {min($low, $latency)}]
    set high [expr {max($high, $latency)}]
    incr count
  }
  if {$count == 0} { utl::error FLW 202 "no scan flop clock pins found" }
  return [list [expr {$sum / $count}] $low $high $count]
}

# SRAM instances, each with its clock pin
proc sram_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend found $inst [get_pins [$inst getName]/A_CLK]
  }
  return $found
}
