# ======================================================================
# feedthrough.tcl : broadcast feed-through chains across the slice
# ======================================================================

# ----------------------------------------------------------------------
# Feed-through bits
# ----------------------------------------------------------------------
# An output port is a feed-through when only buffers, inverters and delay
# cells lie between it and an input port. Each bit is returned as output
# port, input port and the cells between them, from the input side.
proc feed_bits {} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net   [$bterm getNet]
    set cells {}
    while {$net ne "NULL"} {
      set source ""
      foreach other [$net getBTerms] {
        if {[$other getIoType] eq "INPUT"} { set source $other }
      }
      if {$source ne ""} {
        lappend bits [list $bterm $source [lreverse $cells]]
        break
      }
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} break
      lappend cells $driver
      set net [[$driver findITerm A] getNet]
    }
  }
  return $bits
}

proc feed_inverts {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# Lower-left corner of the row that holds the height y, in database units
proc feed_row_y {y} {
  set found ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} { set found [$box yMin] }
  }
  if {$found eq ""} { utl::error FLW 151 "no row at y [ord::dbu_to_microns $y] um" }
  return $found
}

proc feed_pin_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------
# Each bit becomes an input buffer at the west edge, repeaters spread
# evenly along the pin's row, and an output buffer at the east edge. The
# slice's own loads of the bit hang on a tap buffer, so that their wires
# do not load the chain.
proc feed_build {} {
  set block    [ord::get_db_block]
  set db       [ord::get_db]
  set core     [$block getCoreArea]
  set input    [$db findMaster $::env(SLICE_FEED_INPUT)]
  set repeater [$db findMaster $::env(SLICE_FEED_REPEATER)]
  set output   [$db findMaster $::env(SLICE_FEED_OUTPUT)]
  set tap      [$db findMaster $::env(SLICE_FEED_TAP)]
  set count    $::env(SLICE_FEED_REPEATERS)
  set west     [$core xMin]
  set east     [expr {[$core xMax] - [$output getWidth]}]
  set built    {}

  foreach bit [feed_bits] {
    lassign $bit out_port in_port cells
    set index [llength $built]
    set in_net  [$in_port getNet]
    set out_net [$out_port getNet]

    # Loads of the bit inside the slice; none may see it inverted
    set loads  {}
    set net    $in_net
    set invert 0
    foreach cell [concat $cells [list ""]] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $cells} continue
        if {$invert} { utl::error FLW 152 "[$out_port getName]: [[$iterm getInst] getName] sits on an inverted copy" }
        lappend loads $iterm
      }
      if {$cell eq ""} break
      set invert [expr {$invert ^ [feed_inverts $cell]}]
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
      }
    }
    if {$invert} { utl::error FLW 153 "[$out_port getName] is an inverted copy of [$in_port getName]" }

    # Mean x of those loads, where the tap will join the chain
    set load_x 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set load_x [expr {$load_x + $x / double([llength $loads])}]
    }

    # Clear the old cells and the nets between them
    foreach iterm $loads { $iterm disconnect }
    set old_nets {}
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} { lappend old_nets $net }
      }
      odb::dbInst_destroy $cell
    }
    if {$in_net eq $out_net} {
      $out_port disconnect
      set out_net [odb::dbNet_create $block "feed_port_$index"]
      $out_port connect $out_net
    }
    foreach net $old_nets {
      if {$net ne $out_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }

    # New chain along the pin's row
    set in_y  [feed_row_y [feed_pin_y $in_port]]
    set out_y [feed_row_y [feed_pin_y $out_port]]
    set chain [list [odb::dbInst_create $block $input "feed_in_$index"]]
    for {set step 1} {$step <= $count} {incr step} {
      lappend chain [odb::dbInst_create $block $repeater "feed_rep${step}_$index"]
    }
    lappend chain [odb::dbInst_create $block $output "feed_out_$index"]

    [[lindex $chain 0] findITerm A] connect $in_net
    [[lindex $chain end] findITerm X] connect $out_net
    # The input port's net stays free for the diode that global routing
    # puts beside the input buffer.
    set wires [list $out_net]
    for {set link 0} {$link < [llength $chain] - 1} {incr link} {
      set net [odb::dbNet_create $block "feed_net${link}_$index"]
      [[lindex $chain $link] findITerm X] connect $net
      [[lindex $chain $link+1] findITerm A] connect $net
      lappend wires $net
    }
    # The tap stands on the chain's row where the loads are, on the link
    # that passes there, so that no second wire runs along the band.
    set last [expr {[llength $chain] - 1}]
    if {[llength $loads]} {
      set span   [expr {double($east - $west) / $last}]
      set tap_x  [expr {min(max($load_x, $west), $east - [$tap getWidth])}]
      set link   [expr {min(int(($tap_x - $west) / $span), $last - 1)}]
      set branch [odb::dbInst_create $block $tap "feed_tap_$index"]
      set net    [odb::dbNet_create $block "feed_loads_$index"]
      [$branch findITerm A] connect [[[lindex $chain $link] findITerm X] getNet]
      [$branch findITerm X] connect $net
      foreach iterm $loads { $iterm connect $net }
      $branch setLocation [expr {round($tap_x)}] [expr {$link < $last / 2.0 ? $in_y : $out_y}]
      $branch setPlacementStatus PLACED
      $branch setDoNotTouch 1
    }

    for {set link 0} {$link <= $last} {incr link} {
      set cell [lindex $chain $link]
      set x [expr {round($west + double($east - $west) * $link / $last)}]
      set y [expr {$link < $last / 2.0 ? $in_y : $out_y}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      $cell setDoNotTouch 1
    }
    foreach net $wires { $net setDoNotTouch 1 }
    lappend built [$out_port getName]
  }

  global_connect
  puts "feed-through: [llength $built] bits, each [expr {$count + 2}] cells"
  return $built
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------
# Repair must leave every chain as it was built: no cell added to it or
# hung on it, none resized.
proc feed_check {} {
  set expected [expr {$::env(SLICE_FEED_REPEATERS) + 2}]
  set bits     [feed_bits]
  set bad      {}
  set outputs  0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match feed_out_* [$inst getName]]} { incr outputs }
  }
  if {$outputs == 0 || $outputs != [llength $bits]} {
    utl::error FLW 155 "$outputs feed-through output buffers, [llength $bits] feed-through bits traced"
  }
  foreach bit $bits {
    lassign $bit out_port in_port cells
    set names [lmap cell $cells { [$cell getMaster] getName }]
    set want  [concat $::env(SLICE_FEED_INPUT) [lrepeat $::env(SLICE_FEED_REPEATERS) $::env(SLICE_FEED_REPEATER)] \
      $::env(SLICE_FEED_OUTPUT)]
    if {$names ne $want} {
      lappend bad "[$out_port getName] ([join $names])"
      continue
    }
    foreach cell $cells {
      set net [[$cell findITerm X] getNet]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $cells} continue
        if {![string match feed_tap_* [[$iterm getInst] getName]]} {
          lappend bad "[$out_port getName] (load [[$iterm getInst] getName])"
        }
      }
    }
  }
  if {[llength $bad]} {
    utl::error FLW 154 "[llength $bad] feed-through chains changed by repair: [lrange $bad 0 9]"
  }
  puts "feed-through: all [llength $bits] chains have their $expected cells"
}
