# ======================================================================
# spares.tcl : spare cells in the free sites of a routed level
# ======================================================================

# Settings come from the environment: SPARE_IN, SPARE_OUT, SPARE_NETLIST,
# SPARE_SDC, SPARE_LIBS_SLOW, SPARE_LIBS_FAST, SPARE_SPEF_SLOW,
# SPARE_SPEF_FAST, SPARE_MAX_SHIFT_UM, SPARE_LOG_DIR, FASTROUTE_TCL, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, FILL_CELLS, OR_SEED, PLATFORM_DIR, ROUTER_MESSAGES_TCL.

# ----------------------------------------------------------------------
# Design and extracted wires
# ----------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(SPARE_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(SPARE_LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(SPARE_IN)

set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
read_spef -corner slow $::env(SPARE_SPEF_SLOW)
read_spef -corner fast $::env(SPARE_SPEF_FAST)

set block [ord::get_db_block]
set db    [ord::get_db]
set log   [open $::env(SPARE_LOG_DIR)/spare_changes.txt w]

puts "spares: before the stage"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------
# Start places
# ----------------------------------------------------------------------
# Every cell of the start layout is recorded, so that a cell that the
# stage moves or loses stops it.
set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------
# Free sites under signal wires
# ----------------------------------------------------------------------
# The router runs some signal wires on Metal1 over free sites, and a spare
# placed there would short them. The wires of the start layout are held
# below, so every fill cell that a Metal1 signal wire crosses becomes a
# placement blockage until the spares are legalized. Metal1 to Metal3
# shapes are kept with their nets, to free the nets that pass over a
# spare's pins.
set tech    [ord::get_db_tech]
set metal1  [$tech findLayer Metal1]
set metal2  [$tech findLayer Metal2]
set kept    [list $metal1 $metal2 [$tech findLayer Metal3]]
set bucket  10000
set margin  [$metal1 getSpacing]
set wire_shapes {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]

proc add_shape {x1 y1 x2 y2 layer net} {
  global bucket wire_shapes
  for {set column [expr {$x1 / $bucket}]} {$column <= $x2 / $bucket} {incr column} {
    for {set row [expr {$y1 / $bucket}]} {$row <= $y2 / $bucket} {incr row} {
      dict lappend wire_shapes $column,$row [list $x1 $y1 $x2 $y2 $layer $net]
    }
  }
}

# Shapes of the layers given that overlap a box, as {layer net} pairs
proc shapes_over {x1 y1 x2 y2 layers} {
  global bucket wire_shapes
  set found {}
  for {set column [expr {$x1 / $bucket}]} {$column <= $x2 / $bucket} {incr column} {
    for {set row [expr {$y1 / $bucket}]} {$row <= $y2 / $bucket} {incr row} {
      if {![dict exists $wire_shapes $column,$row]} { continue }
      foreach rect [dict get $wire_shapes $column,$row] {
        lassign $rect a b c d layer net
        if {$layer in $layers && $a < $x2 && $c > $x1 && $b < $y2 && $d > $y1} { lappend found [list $layer $net] }
      }
    }
  }
  return $found
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { continue }
      set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ni $kept} { continue }
        add_shape [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                  [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}] [$layer getName] [$net getName]
      }
    } elseif {[$shape getTechLayer] in $kept} {
      add_shape [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [[$shape getTechLayer] getName] [$net getName]
    }
  }
}

set metal1_sites {}
set metal2_sites {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { continue }
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set hits [shapes_over [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax] {Metal1 Metal2}]
  if {[lsearch -index 0 $hits Metal1] >= 0} {
    lappend metal1_sites $rect
  } elseif {[llength $hits]} {
    lappend metal2_sites $rect
  }
}

# ----------------------------------------------------------------------
# Spare cells and tie nets
# ----------------------------------------------------------------------
remove_fillers
global_route -start_incremental

set dbu [$block getDefUnits]
set added {}
set tie_nets {}
set cluster_of {}
set handle [open $::env(SPARE_NETLIST)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} { continue }
  switch [lindex $line 0] {
    cluster {
      lassign $line - cluster x y
      set target_x [expr {round($x * $dbu)}]
      set target_y [expr {round($y * $dbu)}]
      dict set targets $cluster [list $x $y]
    }
    tie {
      lassign $line - name master_name pin net_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "spares: no master $master_name" }
      if {[$block findInst $name] ne "NULL"} { error "spares: $name exists already" }
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block $net_name]
      if {$net eq "NULL"} { error "spares: net $net_name exists already" }
      [$inst findITerm $pin] connect $net
      lappend tie_nets $net
      lappend added [list $inst $cluster $target_x $target_y]
    }
    spare {
      set name [lindex $line 1]
      set master [$db findMaster [lindex $line 2]]
      if {$master eq "NULL"} { error "spares: no master [lindex $line 2]" }
      if {[$block findInst $name] ne "NULL"} { error "spares: $name exists already" }
      set inst [odb::dbInst_create $block $master $name]
      foreach field [lrange $line 3 end] {
        regexp {^([^=]+)=(.*)$} $field -> pin net_name
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "spares: no tie net $net_name for $name" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "spares: $name has no pin $pin" }
        $iterm connect $net
      }
      lappend added [list $inst $cluster $target_x $target_y]
    }
    default { error "spares: unread line: $line" }
  }
}
close $handle
if {![llength $added]} { error "spares: the netlist adds no cell" }

# Each new cell starts centred on its cluster's target and is marked do
# not touch, so that no later repair removes or resizes it.
foreach entry $added {
  lassign $entry inst cluster x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Legalization with every other cell locked
# ----------------------------------------------------------------------
# The first pass keeps the spares off free sites under Metal1 and Metal2
# signal wiring. A spare that it leaves more than SPARE_MAX_SHIFT_UM from its
# target is placed again from the target with only the Metal1 sites barred.
set max_shift [expr {round($::env(SPARE_MAX_SHIFT_UM) * $dbu)}]
set status {}
foreach inst [$block getInsts] { dict set status $inst [$inst getPlacementStatus] }

# Where some spare finds no legal site at all with the sites under the
# first list barred, the pass is run again with those of the second list
# barred (a slice filled closer, as in the 137.5 MHz grade).
proc legalize {movable blocked {fallback none}} {
  global block status
  set locked {}
  dict for {inst value} $status {
    if {[dict exists $movable $inst]} { continue }
    $inst setPlacementStatus LOCKED
  }
  set blockages [lmap rect $blocked { odb::dbBlockage_create $block {*}$rect }]
  set fell_back 0
  if {$fallback eq "none"} {
    detailed_placement
  } elseif {[catch { detailed_placement } message]} {
    puts "spares: no legal place for every spare clear of that wiring ($message); placed again clear of Metal1 wiring only"
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    set blockages [lmap rect $fallback { odb::dbBlockage_create $block {*}$rect }]
    detailed_placement
    set fell_back 1
  }
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  dict for {inst value} $status { $inst setPlacementStatus $value }
  return $fell_back
}

proc distance_from_target {entry} {
  lassign $entry inst cluster x y
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

set movable {}
foreach entry $added { dict set movable [lindex $entry 0] 1 }
set first_clear [expr {[legalize $movable [concat $metal1_sites $metal2_sites] $metal1_sites] ? "Metal1" : "Metal1 and Metal2"}]

set again {}
foreach entry $added {
  if {[distance_from_target $entry] <= $max_shift} { continue }
  lassign $entry inst cluster x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  dict set again $inst 1
}
puts "spares: [expr {[llength $added] - [dict size $again]}] spares legalized clear of $first_clear wiring,\
      [dict size $again] placed again clear of Metal1 wiring only"
if {[dict size $again]} { legalize $again $metal1_sites }
global_connect

set moved 0
dict for {name record} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "spares: $name of the start layout is gone" }
  lassign $record location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    puts $log "moved $name"
    incr moved
  }
}
if {$moved} { error "spares: $moved cells of the start layout moved or changed" }

# Cluster centres after legalization, against their targets
set sums {}
foreach entry $added {
  lassign $entry inst cluster
  set box [$inst getBBox]
  dict lappend sums $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  puts $log "added [$inst getName] [[$inst getMaster] getName] $cluster [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}] [$inst getOrient]"
}
set worst_shift 0.0
dict for {cluster points} $sums {
  set sum_x 0.0; set sum_y 0.0
  foreach point $points { set sum_x [expr {$sum_x + [lindex $point 0]}]; set sum_y [expr {$sum_y + [lindex $point 1]}] }
  set centre_x [expr {$sum_x / [llength $points]}]
  set centre_y [expr {$sum_y / [llength $points]}]
  lassign [dict get $targets $cluster] target_x target_y
  set shift [expr {abs($centre_x - $target_x) + abs($centre_y - $target_y)}]
  if {$shift > $worst_shift} { set worst_shift $shift }
  puts $log [format "cluster %s target %.2f %.2f centre %.2f %.2f shift %.2f" $cluster $target_x $target_y $centre_x $centre_y $shift]
}

# ----------------------------------------------------------------------
# Tie nets
# ----------------------------------------------------------------------
foreach net $tie_nets { puts $log "routed [$net getName]" }
global_route -end_incremental

puts "spares: [llength $added] cells added, [llength $tie_nets] tie nets, 0 start cells moved,\
      largest cluster shift [format %.2f $worst_shift] um"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------
# Routes of the tie nets around the held wiring
# ----------------------------------------------------------------------
# The router repairs its neighbours as it goes, so the wires of the start
# layout are held as special wiring while the tie nets are routed, and are
# handed back afterwards. A spare pin that the held wiring leaves without
# an access point frees the nets with Metal1 or Metal2 within a via's
# reach of it. A second pass with every wire free clears what the first
# could not.
proc hold {net} {
  global shape walker
  set swire [odb::dbSWire_create $net ROUTED]
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { error "spares: [$net getName] holds a block via" }
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [[$via getBBox] xMin]}] \
        [expr {[$shape yMin] - [[$via getBBox] yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $net setSpecial
}

proc release {net} {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}

set tie_names {}
foreach net $tie_nets { dict set tie_names [$net getName] 1 }
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $tie_names [$net getName]]} { continue }
  if {[$net getWire] eq "NULL"} { continue }
  hold $net
  dict set held [$net getName] $net
}

# A pin counts as reachable when a Metal2 track crosses it where no held
# Metal1 or Metal2 comes within spacing of a via. Where none does, the
# nets on those tracks over the pin are freed (free_by_estimate).
set metal2_xs [[$block findTrackGrid $metal2] getGridX]
set landing_x [expr {round(0.31 * $dbu)}]
set landing_y [expr {round(0.71 * $dbu)}]

proc free_over {x1 y1 x2 y2 layers} {
  global held log
  set count 0
  foreach hit [shapes_over $x1 $y1 $x2 $y2 $layers] {
    set name [lindex $hit 1]
    if {![dict exists $held $name]} { continue }
    release [dict get $held $name]
    dict unset held $name
    puts $log "free $name"
    incr count
  }
  return $count
}

proc free_by_estimate {} {
  global added metal2_xs landing_x landing_y held wire_shapes bucket
  set shut 0
  set freed 0
  foreach entry $added {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
      set box [$iterm getBBox]
      set y1 [$box yMin]; set y2 [$box yMax]
      set tracks {}
      set nearest {}
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach x $metal2_xs {
        if {$x >= [$box xMin] && $x <= [$box xMax]} { lappend tracks $x }
        if {$nearest eq "" || abs($x - $centre) < abs($nearest - $centre)} { set nearest $x }
      }
      if {![llength $tracks]} { set tracks [list $nearest] }
      set open 0
      foreach x $tracks {
        set spans {}
        foreach hit [shapes_over [expr {$x - $landing_x}] $y1 [expr {$x + $landing_x}] $y2 {Metal1 Metal2}] {
          if {[dict exists $held [lindex $hit 1]]} { lappend spans [lindex $hit 1] }
        }
        if {![llength $spans]} { set open 1; break }
        # Free length along the pin, between the held shapes on this track
        set covered {}
        foreach key [list [expr {($x - $landing_x) / $bucket}] [expr {($x + $landing_x) / $bucket}]] {
          for {set row [expr {$y1 / $bucket}]} {$row <= $y2 / $bucket} {incr row} {
            if {![dict exists $wire_shapes $key,$row]} { continue }
            foreach rect [dict get $wire_shapes $key,$row] {
              lassign $rect a b c d layer name
              if {$layer ni {Metal1 Metal2} || ![dict exists $held $name]} { continue }
              if {$a < $x + $landing_x && $c > $x - $landing_x && $b < $y2 && $d > $y1} { lappend covered [list $b $d] }
            }
          }
        }
        set reach $y1
        foreach span [lsort -integer -index 0 -unique $covered] {
          lassign $span b d
          if {$b - $reach >= $landing_y} { set open 1; break }
          if {$d > $reach} { set reach $d }
        }
        if {$open || $y2 - $reach >= $landing_y} { set open 1; break }
      }
      if {$open} { continue }
      incr shut
      foreach x $tracks {
        incr freed [free_over [expr {$x - $landing_x}] $y1 [expr {$x + $landing_x}] $y2 {Metal1 Metal2}]
      }
    }
  }
  return [list $shut $freed]
}
close $log
puts "spares: [dict size $held] nets held while the tie nets are routed"

# The router stops on pins that the held wiring shuts in, and names them
# up to its message limit, with a summary by master, pin and orientation.
# When it names them all, the nets on Metal1 to Metal3 near those pins are
# freed, in a wider window each round. When it does not, the pins shut in
# are first found by their tracks. The pass is run again, five times at
# most.
proc route_held {} {
  detailed_route -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(SPARE_LOG_DIR)/spares_drc_held.rpt
}
set estimated 0
source $::env(ROUTER_MESSAGES_TCL)
for {set round 1} {1} {incr round} {
  lassign [router_capture route_held] failed message text
  if {!$failed} { break }
  set report [router_shut_pins $text]
  set total [dict get $report total]
  if {$round == 5 || $total < 0} { error "spares: the held pass stopped: $message" }
  set shut_kinds {}
  foreach kind [dict get $report kinds] { dict set shut_kinds $kind 1 }
  # The router names each pin up to its message limit; when it has named
  # them all, only those pins are freed.
  set shut_pins {}
  foreach pin [dict get $report pins] { dict set shut_pins $pin 1 }
  set log [open $::env(SPARE_LOG_DIR)/spare_changes.txt a]
  if {![dict size $shut_pins] && !$estimated} {
    lassign [free_by_estimate] shut freed
    close $log
    set estimated 1
    puts "spares: $total spare pins shut in, too many to name; $shut found by their tracks, $freed nets over them freed,\
          [dict size $held] held"
    continue
  }
  set freed 0
  set access [expr {round(0.75 * $round * $dbu)}]
  foreach entry $added {
    set inst [lindex $entry 0]
    foreach iterm [$inst getITerms] {
      set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]/[$inst getOrient]
      if {![dict exists $shut_kinds $key]} { continue }
      if {[dict size $shut_pins] && ![dict exists $shut_pins [$inst getName]/[[$iterm getMTerm] getName]]} { continue }
      set box [$iterm getBBox]
      incr freed [free_over [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
                            [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}] {Metal1 Metal2 Metal3}]
    }
  }
  close $log
  puts "spares: the held pass found [join [dict keys $shut_kinds] {, }] shut in; $freed more nets freed, [dict size $held] held"
}

dict for {name net} $held { release $net }

detailed_route -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(SPARE_LOG_DIR)/spares_drc.rpt

# ----------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(SPARE_LOG_DIR)/spares_antennas.log

write_db $::env(SPARE_OUT)
write_def [file rootname $::env(SPARE_OUT)].def
