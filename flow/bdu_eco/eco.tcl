# ======================================================================
# eco.tcl : functional patch on the routed top
# ======================================================================

# Settings come from the environment: ECO_IN, ECO_OUT, ECO_PATCH, ECO_SDC,
# ECO_LIBS_SLOW, ECO_LIBS_FAST, ECO_SPEF_SLOW, ECO_SPEF_FAST, ECO_LOG_DIR,
# FASTROUTE_TCL, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, FILL_CELLS, OR_SEED,
# PLATFORM_DIR.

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
foreach cell $cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach field [lrange $cell 2 end] {
    regexp {^([^=]+)=(.*)$} $field -> pin ref
    set net [net_of $block $ref]
    [$inst findITerm $pin] connect $net
    lappend touched $net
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
  $iterm disconnect
  set net [net_of $block $ref]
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
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend freed [$in getNet] }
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
close $log

puts "eco: after placement, [llength $added] cells added, $removed removed, [llength $touched] nets to route"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

detailed_route -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(ECO_LOG_DIR)/eco_drc.rpt

# ----------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(ECO_LOG_DIR)/eco_antennas.log

write_db $::env(ECO_OUT)
write_def [file rootname $::env(ECO_OUT)].def
