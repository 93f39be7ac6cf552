# ======================================================================
# scan_stitch.tcl : hub chains by location, then through the slices
# ======================================================================

# Runs after the first global placement. Chain k starts at scan_in[k],
# passes the hub's flops of its share (the APB clock's first, then the
# core clock's), enters slice 0 at scan_in[k], runs through chain k of
# every slice west to east and leaves slice 3 for scan_out[k].

# The flow sources this file inside a procedure: what the procedures
# below share is global.
set ::block  [ord::get_db_block]
set ::chains $::env(SCAN_CHAINS)
set block    $::block
set db       [ord::get_db]
set chains   $::chains

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# Clock root of a flop: the clock mux or port at the head of its tree,
# passing through clock gates and buffers.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return $net }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_mux2* $master]} { return $net }
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      set net [[first_input $cell] getNet]
    }
  }
  error "no clock root found for [$inst getName]"
}

# ----------------------------------------------------------------------
# Hub flops and their clock trees
# ----------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set root [dict create]
foreach flop $flops { dict set root $flop [clock_root $flop] }

# A flop whose Q feeds only the D pin of one other flop of its tree (a
# synchronizer or shift stage) is followed by that flop in its chain, so
# that no chain leaves a synchronizer's first stage for a third flop.
set next [dict create]
set has_previous [dict create]
foreach flop $flops {
  set loads {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $flop} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set other [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [dict exists $root $other] &&
      [dict get $root $other] eq [dict get $root $flop]} {
    dict set next $flop $other
    dict set has_previous $other 1
  }
}

# Strings of flops that stay together, grouped by clock tree
set strings [dict create]
foreach flop $flops {
  if {[dict exists $has_previous $flop]} continue
  set string [list $flop]
  while {[dict exists $next [lindex $string end]]} {
    set following [dict get $next [lindex $string end]]
    if {$following in $string} break
    lappend string $following
  }
  dict lappend strings [dict get $root $flop] $string
}

# ----------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------
# Each tree's strings are cut into one band per chain from south to north,
# and every band is walked in rows of 15 um, west to east and back, so an
# odd row count ends each band at its east side beside slice 0.
proc snake {strings} {
  set placed {}
  foreach string $strings {
    set location [[lindex $string 0] getLocation]
    lappend placed [list [lindex $location 0] [lindex $location 1] $string]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  set bands {}
  for {set k 0} {$k < $::chains} {incr k} {
    set band [lrange $placed [expr {$k * $total / $::chains}] [expr {($k + 1) * $total / $::chains - 1}]]
    set ordered {}
    if {[llength $band]} {
      set y0 [lindex $band 0 1]
      set y1 [lindex $band end 1]
      set rows [expr {max(1, int(($y1 - $y0) / (15.0 * $::dbu_per_um)) | 1)}]
      set height [expr {max(1.0, double($y1 - $y0 + 1) / $rows)}]
      for {set row 0} {$row < $rows} {incr row} {
        set members {}
        foreach item $band {
          if {min($rows - 1, int(([lindex $item 1] - $y0) / $height)) == $row} { lappend members $item }
        }
        set members [lsort -integer -index 0 $members]
        if {$row % 2} { set members [lreverse $members] }
        foreach item $members { lappend ordered {*}[lindex $item 2] }
      }
    }
    lappend bands $ordered
  }
  return $bands
}
set ::dbu_per_um [$block getDbUnitsPerMicron]

# Trees in chain order: the APB tree first, then the core tree
set trees [lsort -command {apply {{a b} {
  expr {[string match *apb* [$a getName]] ? -1 : ([string match *apb* [$b getName]] ? 1 : 0)}
}}} [dict keys $strings]]
set bands [dict create]
foreach tree $trees { dict set bands $tree [snake [dict get $strings $tree]] }

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------
set ::latch_master [$db findMaster sg13g2_dllrq_1]
set ::tie_master   [$db findMaster sg13g2_tiehi]
set ::lockups      0

# Lockup latch, open while the launching clock is low
proc lockup {data_net clock_net chain} {
  set name "scan_lockup_${chain}_$::lockups"
  set latch [odb::dbInst_create $::block $::latch_master $name]
  set tie   [odb::dbInst_create $::block $::tie_master "${name}_tie"]
  set high  [odb::dbNet_create $::block "${name}_high"]
  set out   [odb::dbNet_create $::block "${name}_q"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect $out
  incr ::lockups
  return $out
}

proc move_to {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bdu_slice"} {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  }
}
set slices [lmap pair [lsort -integer -index 0 $slices] {lindex $pair 1}]
set slice_root [[[lindex $slices 0] findITerm clk] getNet]

for {set k 0} {$k < $chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set tree ""
  set count 0
  foreach candidate $trees {
    foreach flop [lindex [dict get $bands $candidate] $k] {
      if {$tree ne "" && $tree ne $candidate} { set net [lockup $net $tree $k] }
      set tree $candidate
      move_to [$flop findITerm SCD] $net
      set net [[$flop findITerm Q] getNet]
      incr count
    }
  }
  if {$tree ne ""} { set net [lockup $net $tree $k] }

  foreach slice $slices {
    move_to [$slice findITerm "scan_in\[$k\]"] $net
    set net [[$slice findITerm "scan_out\[$k\]"] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$slice getName]_scan_out_$k"]
      [$slice findITerm "scan_out\[$k\]"] connect $net
    }
  }

  # The last slice drives scan_out[k] directly
  set port [$block findBTerm "scan_out\[$k\]"]
  set port_net [$port getNet]
  if {$port_net ne $net} {
    foreach iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { $iterm disconnect } }
    $port disconnect
    $port connect $net
  }
  puts "bdu: chain $k has $count hub flops"
}
puts "bdu: $::lockups lockup latches"
