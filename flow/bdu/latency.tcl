# ======================================================================
# latency.tcl : clock arrival at registers, SRAMs and slices
# ======================================================================

# Mean of early and late rising arrival of a clock at a pin, in one scene
proc rise_latency {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 301 "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean, lowest and highest arrival over the clock's flops, and their count.
# SRAMs, slices and the lockup latches are left out.
proc register_latency {clock scene} {
  set sum   0.0
  set count 0
  set low   1e9
  set high  -1e9
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match sg13g2_sdf* [get_property [$pin instance] ref_name]]} continue
    set latency [rise_latency $pin $clock $scene]
    set sum  [expr {$sum + $latency}]
    set low  [expr {min($low, $latency)}]
    set high [expr {max($high, $latency)}]
    incr count
  }
  if {$count == 0} { utl::error FLW 302 "no flops on clock $clock" }
  return [list [expr {$sum / $count}] $low $high $count]
}

# Instances of a master pattern, each with its clock pin
proc clock_pins_of {master_pattern pin_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    lappend found $inst [get_pins [$inst getName]/$pin_name]
  }
  return $found
}

# Net driven by the first cell behind a clock port that is not a buffer,
# the clock mux at the head of that port's tree
proc clock_root_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { set next [$output getNet] }
      }
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return $next }
    }
    if {$next eq ""} break
    set net $next
  }
  utl::error FLW 303 "no clock mux found behind port $port"
}

# First entry of the slice view's clock tree path table (min or max) in a
# list of Liberty files, in ns
proc view_insertion {libs kind} {
  foreach lib $libs {
    if {![string match *bdu_slice* [file tail $lib]]} continue
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
    if {$at >= 0 && [regexp {values\("([-0-9.]+)} [string range $text $at end] -> value]} {
      return $value
    }
  }
  return 0.0
}
