# ======================================================================
# eco.tcl : functional patch on the routed top
# ======================================================================

# Settings come from the environment: ECO_IN, ECO_OUT, ECO_PATCH, ECO_SDC,
# ECO_LIBS_SLOW, ECO_LIBS_FAST, ECO_SPEF_SLOW, ECO_SPEF_FAST, ECO_LOG_DIR,
# ECO_MAX_FANOUT, ECO_PIN_ROOM, FASTROUTE_TCL, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER,
# FILL_CELLS, OR_SEED, PLATFORM_DIR.

# ----------------------------------------------------------------------
# Design and extracted wires
# ----------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set block [ord::get_db_block]
set db    [ord::get_db]
set log   [open $::env(ECO_LOG_DIR)/eco_changes.txt w]

puts "eco: before the patch"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------
# Patch file
# ----------------------------------------------------------------------
set cells {}
set moves {}
set handle [open $::env(ECO_PATCH)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} { continue }
  switch [lindex $line 0] {
    cell    { lappend cells [lrange $line 1 end] }
    move    { lappend moves [lrange $line 1 end] }
    dead    { }
    default { error "eco: unread patch line: $line" }
  }
}
close $handle
if {![llength $moves]} { error "eco: the patch moves no pin" }

# A reference names a net of the patch or the net at a pin of the layout
proc net_of {block ref} {
  switch -glob $ref {
    new:* {
      set name [string range $ref 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    old:* {
      regexp {^old:(.*)/([^/]+)$} $ref -> inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "eco: no instance $inst_name in the layout" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $inst_name/$pin has no net" }
      return [$iterm getNet]
    }
    port:* {
      set bterm [$block findBTerm [string range $ref 5 end]]
      if {$bterm eq "NULL"} { error "eco: no port in $ref" }
      return [$bterm getNet]
    }
    default { error "eco: reference $ref is not read" }
  }
}

# ----------------------------------------------------------------------
# New cells and moved pins
# ----------------------------------------------------------------------
remove_fillers
global_route -start_incremental

set touched {}
set added {}
set patch_loads {}

# The pins of each net before the patch first changes it
set before {}
proc remember {net} {
  global before
  if {[dict exists $before $net]} { return }
  set pins {}
  foreach iterm [$net getITerms] { lappend pins $iterm }
  dict set before $net [lsort $pins]
}
foreach cell $cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach field [lrange $cell 2 end] {
    regexp {^([^=]+)=(.*)$} $field -> pin ref
    set net [net_of $block $ref]
    set iterm [$inst findITerm $pin]
    remember $net
    $iterm connect $net
    lappend touched $net
    if {[string match old:* $ref] && [$iterm isInputSignal]} { lappend patch_loads $iterm }
  }
  puts $log "added $name $master_name"
}

set freed {}
foreach move $moves {
  lassign $move inst_name pin ref
  if {$inst_name eq "port"} { error "eco: moving a port's driver is not supported" }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name in the layout" }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} { remember $old_net }
  $iterm disconnect
  set net [net_of $block $ref]
  remember $net
  $iterm connect $net
  lappend touched $net
  if {$old_net ne "NULL"} { lappend freed $old_net; lappend touched $old_net }
  puts $log "moved $inst_name/$pin from [expr {$old_net eq "NULL" ? "none" : [$old_net getName]}] to [$net getName]"
}

# ----------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------
# A net left without a load takes its driver with it, if that driver is
# a plain gate whose every output is unloaded, and so on up its cone.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

set removed 0
while {[llength $freed]} {
  set net [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
  if {[loads $net] > 0} { continue }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match *gcp* [$master getName]]} { continue }
    set live 0
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [loads [$out getNet]] > 0} { set live 1 }
    }
    if {$live} { continue }
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
        remember [$in getNet]
        lappend freed [$in getNet]
      }
    }
    puts $log "removed [$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    incr removed
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set index [lsearch -exact $touched $net]
    set touched [lreplace $touched $index $index]
    puts $log "net [$net getName] removed"
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------
# Fanout of the layout's nets that the patch reads
# ----------------------------------------------------------------------
# The patch is cut at nets of the old netlist, and a net of the layout may
# already drive as many pins as Liberty allows. Its driver then gets a
# copy, on the same inputs, that drives the patch's pins on that net; the
# old net keeps its pins and its wires. Each input of the copy must have
# room for one more pin.
set limit $::env(ECO_MAX_FANOUT)
set copied 0
foreach net [lsort -unique $touched] {
  if {[loads $net] <= $limit} { continue }
  set ours {}
  foreach iterm $patch_loads {
    if {[$iterm getNet] eq $net} { lappend ours $iterm }
  }
  if {![llength $ours]} { error "eco: [$net getName] drives [loads $net] pins, and none is the patch's" }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "eco: [$net getName] drives [loads $net] pins and has no cell driver" }
  set source [$driver getInst]
  set master [$source getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match *gcp* [$master getName]]} {
    error "eco: [$net getName] drives [loads $net] pins, and its driver [$source getName] is not a plain gate"
  }
  set copy [odb::dbInst_create $block $master eco_copy_[$source getName]]
  set copy_net [odb::dbNet_create $block eco_copy_[$net getName]]
  foreach iterm [$source getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
    set peer [$copy findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] eq $net} { $peer connect $copy_net }
      continue
    }
    $peer connect [$iterm getNet]
    if {[loads [$iterm getNet]] > $limit} {
      error "eco: the copy of [$source getName] would give [[$iterm getNet] getName] [loads [$iterm getNet]] pins"
    }
    lappend touched [$iterm getNet]
  }
  foreach iterm $ours {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lappend added $copy
  lappend touched $copy_net
  # An old net back to the pins that it had keeps its wires.
  set pins {}
  foreach iterm [$net getITerms] { lappend pins $iterm }
  if {[lsort $pins] eq [dict get $before $net]} {
    set touched [lsearch -all -inline -exact -not $touched $net]
  }
  incr copied
  puts $log "copied [$source getName] [$master getName] as [$copy getName], which drives [llength $ours] pins of the patch from [$net getName] on [$copy_net getName]"
}

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------
# Each new cell starts at the mean of the cells on its nets, a few rounds
# over, so that a chain of new cells settles between its ends. Every other
# cell is locked while the legalizer finds them sites.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
foreach inst $added { dict set placed $inst 0 }
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set sum_x 0.0; set sum_y 0.0; set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} { continue }
        if {[lsearch -exact $added $peer] >= 0 && ![dict get $placed $peer]} { continue }
        lassign [centre $peer] x y
        set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]; incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $added {
  if {![dict get $placed $inst]} { error "eco: [$inst getName] has no placed neighbour" }
}

set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} { continue }
  dict set status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst value} $status { $inst setPlacementStatus $value }
foreach inst $added {
  lassign [centre $inst] x y
  puts $log "placed [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
global_connect

# ----------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $log "rerouted [$net getName]"
}
global_route -end_incremental

puts "eco: after placement, [llength $added] cells added ($copied copies of drivers), $removed removed, [llength $touched] nets to route"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------
# Detailed routes with every other wire held
# ----------------------------------------------------------------------
# In its repair passes the router takes up neighbours of the new wires,
# so every other net's wires are held as special wiring while the touched
# nets are routed, and are handed back afterwards unchanged. The net's own
# wire is detached while its copy is held, since the router takes the two
# for shorts of each other.
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]

proc hold {net} {
  global shape walker
  set swire [odb::dbSWire_create $net ROUTED]
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { error "eco: [$net getName] holds a block via" }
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

# The router needs room at each pin that it joins: a net with wiring on
# the lowest three layers over such a pin, or within ECO_PIN_ROOM of it,
# is not held. Without that, the router finds no access point to some
# pins (DRT-0073).
proc pin_boxes {nets} {
  set room [expr {int($::env(ECO_PIN_ROOM) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set boxes {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [expr {[$box xMin] - $room}] [expr {[$box yMin] - $room}] \
                          [expr {[$box xMax] + $room}] [expr {[$box yMax] + $room}]]
    }
  }
  return $boxes
}

proc near_pins {net boxes} {
  global shape walker
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {Metal1 Metal2 Metal3}} { continue }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} { return 1 }
    }
  }
  return 0
}

# hold_all_but: nets to route, boxes to keep free; returns the held nets
# and their wires
proc hold_all_but {block names boxes} {
  global log
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getName] in $names} { continue }
    if {[$net getWire] eq "NULL"} { continue }
    if {[near_pins $net $boxes]} {
      puts $log "free [$net getName] (beside a pin to join)"
      continue
    }
    lappend held $net [hold $net]
  }
  return $held
}

set names {}
foreach net $touched { lappend names [$net getName] }
set held [hold_all_but $block $names [pin_boxes $touched]]
puts "eco: [expr {[llength $held] / 2}] nets held"
detailed_route -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(ECO_LOG_DIR)/eco_drc.rpt
foreach {net wire} $held { release $net $wire }

# A held net cannot make room, so a spacing violation between it and a
# touched net stays. Such a neighbour is routed again with every other
# wire held, the touched nets' new wires included.
set handle [open $::env(ECO_LOG_DIR)/eco_drc.rpt]
set report [read $handle]
close $handle
set neighbours {}
foreach {all name} [regexp -all -inline {net:(\S+)} $report] {
  if {$name in $names || $name in $neighbours || $name in {VDD VSS}} { continue }
  if {[$block findNet $name] eq "NULL"} { error "eco: no net $name in the router's report" }
  lappend neighbours $name
}
if {[llength $neighbours]} {
  global_route -start_incremental
  foreach name $neighbours {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    puts $log "rerouted $name (neighbour)"
  }
  global_route -end_incremental
  set nets {}
  foreach name $neighbours { lappend nets [$block findNet $name] }
  set held [hold_all_but $block $neighbours [pin_boxes $nets]]
  detailed_route -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(ECO_LOG_DIR)/eco_drc.rpt
  foreach {net wire} $held { release $net $wire }
}
puts "eco: [llength $neighbours] neighbours routed again: [join $neighbours { }]"
close $log

# ----------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(ECO_LOG_DIR)/eco_antennas.log

write_db $::env(ECO_OUT)
write_def [file rootname $::env(ECO_OUT)].def
