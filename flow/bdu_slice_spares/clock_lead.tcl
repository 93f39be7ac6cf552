# ======================================================================
# clock_lead.tcl : clock arrival of the slice with spare cells
# ======================================================================

source [file join [file dirname [info script]] .. bdu_slice clock_lead.tcl]

# Spare flops have their clocks tied, so only clocked flops are averaged
proc register_latency {scene} {
  set sum   0.0
  set count 0
  set low   1e9
  set high  -1e9
  foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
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
