# ======================================================================
# metal_eco.tcl : metal-only fix on spares of the routed top
# ======================================================================

# Settings come from the environment: MECO_IN, MECO_OUT, MECO_BOUND,
# MECO_SDC, MECO_LIBS_SLOW, MECO_LIBS_FAST, MECO_SPEF_SLOW, MECO_SPEF_FAST,
# MECO_LOG_DIR, MECO_BOTTOM_LAYER, MECO_TOP_LAYER, FASTROUTE_TCL, OR_SEED,
# PLATFORM_DIR, and MECO_CHECK_ONLY (1: stop after the cell checks).

# ----------------------------------------------------------------------
# Design and extracted wires
# ----------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(MECO_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(MECO_LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(MECO_IN)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set log   [open $::env(MECO_LOG_DIR)/meco_changes.txt w]

# ----------------------------------------------------------------------
# Bound fix and the cells it joins
# ----------------------------------------------------------------------
# Every cell that the fix connects, and the driver of every net that it
# joins, must be of the master that the fix was derived for.
set uses {}
set news {}
set connects {}
set handle [open $::env(MECO_BOUND)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} { continue }
  switch [lindex $line 0] {
    use     { lappend uses [lrange $line 1 3] }
    new     { lappend news [lindex $line 1] }
    connect { lappend connects [lrange $line 1 3] }
    default { error "meco: unread line: $line" }
  }
}
close $handle
if {![llength $connects]} { error "meco: the fix connects nothing" }

set mismatches 0
foreach use $uses {
  lassign $use name master role
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "meco: no instance $name ($role)"
    incr mismatches
    continue
  }
  set found [[$inst getMaster] getName]
  if {$found ne $master} {
    puts "meco: $name ($role) is $found, not $master"
    incr mismatches
  }
}
if {$mismatches} { error "meco: $mismatches cells are not of the expected master" }
puts "meco: [llength $uses] cells of the expected masters"
if {[info exists ::env(MECO_CHECK_ONLY)] && $::env(MECO_CHECK_ONLY)} { exit 0 }

# ----------------------------------------------------------------------
# Timing before the fix
# ----------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(MECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
read_spef -corner slow $::env(MECO_SPEF_SLOW)
read_spef -corner fast $::env(MECO_SPEF_FAST)

puts "meco: before the fix"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Start cells, with their places, orientations and masters
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
                                       [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------
# A spare input leaves its tie net and a load pin its old net; both nets
# are routed again, as is every net that gains a pin.
global_route -start_incremental

foreach name $news {
  if {[$block findNet $name] ne "NULL"} { error "meco: net $name exists already" }
  odb::dbNet_create $block $name
}

set touched {}
foreach connect $connects {
  lassign $connect inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "meco: $inst_name has no pin $pin" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "meco: no net $net_name" }
  set old [$iterm getNet]

  # Spares stay do-not-touch once joined, so that no later step resizes them
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  dict set touched $net_name $net
  puts $log "connect $inst_name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $net_name"
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $log "rerouted $name"
}

# Only the touched nets take the fix's layers
set_routing_layers -signal $::env(MECO_BOTTOM_LAYER)-$::env(MECO_TOP_LAYER)
global_route -end_incremental

puts "meco: [llength $connects] pins connected, [dict size $touched] nets to route"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------
# Routes of the touched nets with every other wire held
# ----------------------------------------------------------------------
# The router repairs its neighbours as it goes, so every other net's wires
# are held as special wiring while the touched nets are routed, and are
# handed back afterwards unchanged. The net's own wire is detached while
# its copy is held, since the router takes the two for shorts of each
# other.
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]

proc hold {net} {
  global shape walker
  set swire [odb::dbSWire_create $net ROUTED]
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { error "meco: [$net getName] holds a block via" }
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [[$via getBBox] xMin]}] \
        [expr {[$shape yMin] - [[$via getBBox] yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $net setSpecial
  set wire [$net getWire]
  $wire detach
  return $wire
}

proc release {net wire} {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  $wire attach $net
}

set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $touched [$net getName]]} { continue }
  if {[$net getWire] eq "NULL"} { continue }
  lappend held $net [hold $net]
}
puts "meco: [expr {[llength $held] / 2}] nets held"

detailed_route -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer $::env(MECO_BOTTOM_LAYER) -top_routing_layer $::env(MECO_TOP_LAYER) \
  -output_drc $::env(MECO_LOG_DIR)/meco_drc.rpt

foreach {net wire} $held { release $net $wire }

# ----------------------------------------------------------------------
# Neighbours named by the router
# ----------------------------------------------------------------------
# A held net cannot make room, so a spacing violation between it and a
# touched net stays. Such a neighbour, if its wiring lies on the fix's
# layers, is routed again on its own with every other wire held.
set layers {}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  if {[$layer getName] eq $::env(MECO_BOTTOM_LAYER)} { set inside 1 }
  if {$inside} { lappend layers [$layer getName] }
  if {[$layer getName] eq $::env(MECO_TOP_LAYER)} { set inside 0 }
}

set handle [open $::env(MECO_LOG_DIR)/meco_drc.rpt]
set report [read $handle]
close $handle
set neighbours {}
foreach {all name} [regexp -all -inline {net:(\S+)} $report] {
  if {[dict exists $touched $name] || $name in $neighbours || $name in {VDD VSS}} { continue }
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "meco: no net $name in the router's report" }
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni $layers} {
      error "meco: neighbour $name has wiring on [[$shape getTechLayer] getName]"
    }
  }
  lappend neighbours $name
}

if {[llength $neighbours]} {
  global_route -start_incremental
  foreach name $neighbours {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    dict set touched $name $net
    puts $log "rerouted $name (neighbour)"
  }
  global_route -end_incremental

  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getName] in $neighbours} { continue }
    if {[$net getWire] eq "NULL"} { continue }
    lappend held $net [hold $net]
  }
  detailed_route -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer $::env(MECO_BOTTOM_LAYER) -top_routing_layer $::env(MECO_TOP_LAYER) \
    -output_drc $::env(MECO_LOG_DIR)/meco_drc.rpt
  foreach {net wire} $held { release $net $wire }
}
puts "meco: [llength $neighbours] neighbours routed again: [join $neighbours { }]"

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# No cell may be added, removed, moved, turned, resized or unlocked.
set changed 0
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  if {![dict exists $start $name]} {
    puts $log "added $name"
    incr changed
    continue
  }
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {$now ne [dict get $start $name]} {
    puts $log "changed $name: [dict get $start $name] -> $now"
    incr changed
  }
}
if {$count != [dict size $start]} { incr changed [expr {abs([dict size $start] - $count)}] }
close $log
if {$changed} { error "meco: $changed cells were added, removed, moved or resized" }

check_placement -verbose
check_antennas -report_file $::env(MECO_LOG_DIR)/meco_antennas.log
puts "meco: [dict size $start] cells kept in place, [dict size $touched] nets routed again"

write_db $::env(MECO_OUT)
write_def [file rootname $::env(MECO_OUT)].def
