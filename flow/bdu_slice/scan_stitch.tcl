# ======================================================================
# scan_stitch.tcl : scan chains stitched by location
# ======================================================================

# The chains follow a first global placement. The slice has one clock
# tree (gated branches share its root), so no chain needs a lockup latch.

set block       [ord::get_db_block]
set dbu         [$block getDefUnits]
set chain_count $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------
# With every pin fixed the flow skips this placement, so it is run here.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    utl::error FLW 131 "[$inst getName] is stitched already"
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
if {[llength $flops] < $chain_count} { utl::error FLW 132 "[llength $flops] scan flops for $chain_count chains" }

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------
# Chains take horizontal stripes of equal count, bottom to top. Inside a
# stripe the chain snakes through rows of about 15 um.
proc snake {items row_height} {
  set items [lsort -integer -index 1 $items]
  set low   [lindex $items 0 1]
  set rows  {}
  foreach item $items {
    dict lappend rows [expr {([lindex $item 1] - $low) / $row_height}] $item
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 0 [dict get $rows $row]]
    if {!$forward} { set members [lreverse $members] }
    lappend order {*}$members
    set forward [expr {!$forward}]
  }
  return $order
}

set flops      [lsort -integer -index 1 $flops]
set row_height [expr {round(15.0 * $dbu)}]
set chains     {}
set start      0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stop [expr {(($chain + 1) * [llength $flops]) / $chain_count}]
  lappend chains [snake [lrange $flops $start [expr {$stop - 1}]] $row_height]
  set start $stop
}

# A synchronizer's first stage may feed its next stage and nothing else,
# so each first stage is taken out of its place and put just ahead of its
# second stage, whose scan input it then drives.
proc is_sync_first {inst} {
  foreach pattern $::env(SCAN_SYNC_FIRST_STAGES) {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

set firsts {}
set kept   {}
foreach members $chains {
  set remaining {}
  foreach item $members {
    if {[is_sync_first [lindex $item 2]]} {
      lappend firsts [lindex $item 2]
    } else {
      lappend remaining [lindex $item 2]
    }
  }
  lappend kept $remaining
}

set ordered $kept
foreach first $firsts {
  set second_name [string map {chain\[0\] chain\[1\] stage1 stage2} [$first getName]]
  set placed 0
  for {set chain 0} {$chain < [llength $ordered] && !$placed} {incr chain} {
    set members [lindex $ordered $chain]
    for {set index 0} {$index < [llength $members]} {incr index} {
      if {[[lindex $members $index] getName] eq $second_name} {
        lset ordered $chain [linsert $members $index $first]
        set placed 1
        break
      }
    }
  }
  if {!$placed} { utl::error FLW 133 "no second stage $second_name for [$first getName]" }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 134 "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].scan_q"]
    $iterm connect $net
  }
  return $net
}

# The scan output port keeps a buffer of its own, fed by the chain's end.
proc drive_scan_out {block port_name source buffer_name} {
  set target [port_net $block $port_name]
  set driver "NULL"
  foreach iterm [$target getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      $input disconnect
      $input connect $source
      return
    }
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      utl::error FLW 135 "$port_name is driven by [$inst getName], a [[$inst getMaster] getName]"
    }
    $driver disconnect
    odb::dbInst_destroy $inst
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $buffer_name]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $target
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $ordered $chain]
  set source  [port_net $block "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SCD] connect $source
    set source [output_net $block $inst]
  }
  drive_scan_out $block "scan_out\[$chain\]" $source "scan_out_${chain}_buffer"

  puts $report "chain $chain: [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\]"
  foreach inst $members { puts $report "  [$inst getName]" }
  puts "scan chain $chain: [llength $members] flops, last [[lindex $members end] getName]"
}
close $report
