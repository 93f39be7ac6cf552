# ======================================================================
# clock_trunk.tcl : balanced clock trunk to the slices in the channel
# ======================================================================

# The trunk runs east along the south channel from the core clock mux to
# the middle of the strip, then splits in two at every level, so that each
# slice's clk pin is reached through the same buffers and the same length
# of wire. The tree builder then balances the hub's registers against the
# trunk and the insertion delay that the slice view gives. The flow
# sources this file inside a procedure: what the procedures share is
# global.
source $::env(TOP_LATENCY_TCL)

set ::block  [ord::get_db_block]
set ::dbu    [$::block getDbUnitsPerMicron]
set ::master [[ord::get_db] findMaster $::env(TOP_TRUNK_CELL)]
set ::segment $::env(TOP_TRUNK_SEGMENT)
set ::trunk_cells {}
set ::trunk_nets  {}

proc to_um  {value} { return [expr {double($value) / $::dbu}] }
proc to_dbu {value} { return [expr {round($value * $::dbu)}] }

# ----------------------------------------------------------------------
# Slice clock pins and the root
# ----------------------------------------------------------------------
set pins {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getName] ne "bdu_slice"} continue
  set iterm [$inst findITerm clk]
  set box   [$iterm getBBox]
  lappend pins [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm]
}
set pins [lsort -real -index 0 $pins]
if {[llength $pins] != 4} {
  utl::error FLW 311 "expected four slice clock pins, found [llength $pins]"
}

set root [[lindex $pins 0 1] getNet]
foreach pin $pins {
  if {[[lindex $pin 1] getNet] ne $root} {
    utl::error FLW 312 "slice clock pins are not on one net"
  }
}
if {$root ne [clock_root_net clk]} {
  utl::error FLW 313 "slice clock net [$root getName] is not the core clock mux output"
}

# The clock muxes stay where placement put them, beside the clock pins,
# and are not copied: the trunk starts at the core mux.
foreach port {clk pclk} {
  foreach iterm [[clock_root_net $port] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set mux [$iterm getInst]
    $mux setPlacementStatus FIRM
    set_dont_touch [$mux getName]
    if {$port eq "clk"} { lassign [lmap value [$mux getLocation] {to_um $value}] root_x root_y }
  }
}

# ----------------------------------------------------------------------
# Rows of the channel
# ----------------------------------------------------------------------
# Only rows that run under all four slices count. Taps stand in the
# highest of them and the runs in the second lowest.
set slice_y0 [to_um [[[[lindex $pins 0 1] getInst] getBBox] yMin]]
set pin_x0   [lindex $pins 0 0]
set pin_x1   [lindex $pins end 0]
set channel_rows {}
foreach row [$::block getRows] {
  set box [$row getBBox]
  if {[to_um [$box yMax]] <= $slice_y0 + 1e-6 &&
      [to_um [$box xMin]] <= $pin_x0 && [to_um [$box xMax]] >= $pin_x1} {
    lappend channel_rows [to_um [$box yMin]]
  }
}
set channel_rows [lsort -real -unique $channel_rows]
if {[llength $channel_rows] < 2} {
  utl::error FLW 314 "fewer than two rows under the slices"
}
set ::tap_y [lindex $channel_rows end]
set ::run_y [lindex $channel_rows 1]

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------
proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::master $name]
  $inst setLocation [expr {[to_dbu $x] - [$::master getWidth] / 2}] [to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_cells $inst
  lappend ::trunk_nets  $output
  return $output
}

# Equal segments along a path of corner points, none longer than the
# segment length; returns the net that arrives at the last point
proc trunk_run {name net path} {
  set length 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($length / $::segment - 1e-6)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / double($count)}]
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
      set part [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $part + 1e-6} break
      set along [expr {$along - $part}]
    }
    set share [expr {$part > 0 ? $along / $part : 1.0}]
    set net [trunk_buffer ${name}_$step [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}] $net]
  }
  return $net
}

# A group of pins sorted by x is split in two halves, each fed from the
# group's middle; a single pin gets a tap buffer right below it.
proc trunk_split {name net group} {
  if {[llength $group] == 1} {
    lassign [lindex $group 0] x iterm
    set tap [trunk_buffer ${name}_tap $x $::tap_y $net]
    $iterm disconnect
    $iterm connect $tap
    return
  }
  set middle [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2.0}]
  set half   [expr {[llength $group] / 2}]
  foreach side {0 1} part [list [lrange $group 0 $half-1] [lrange $group $half end]] {
    set target [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
    trunk_split ${name}_$side [trunk_run ${name}_$side $net [list $middle $::run_y $target $::run_y]] $part
  }
}

# A root buffer beside the mux takes the long wire off the mux's output.
# The feed runs from there straight down to the channel and then east.
set middle [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2.0}]
set feed   [trunk_buffer clk_trunk_root $root_x $root_y $root]
set feed   [trunk_run clk_trunk_feed $feed [list $root_x $root_y $root_x $::run_y $middle $::run_y]]
trunk_split clk_trunk $feed $pins

# The tree builder leaves the trunk as it is and takes its delay into
# the balance; repair leaves it alone too.
set_dont_touch [lmap inst $::trunk_cells {$inst getName}]
set_dont_touch [lmap net $::trunk_nets {$net getName}]
set_cts_config -skip_nets [lmap net $::trunk_nets {$net getName}]

puts [format "clock trunk: %d buffers (%s), middle at %.2f um, taps at y = %.2f um" \
  [llength $::trunk_cells] $::env(TOP_TRUNK_CELL) $middle $::tap_y]
