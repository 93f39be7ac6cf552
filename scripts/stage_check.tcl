# ======================================================================
# stage_check.tcl : legality, supplies and routing of a stage
# ======================================================================

# Settings from the environment: CHECK_ODB, CHECK_LIBS, CHECK_SDC,
# CHECK_STAGE (placed or routed), CHECK_SPEF (routed only), CHECK_LEVEL,
# CHECK_PENDING and CHECK_OUT (report file).

set stage  $::env(CHECK_STAGE)
set report [open $::env(CHECK_OUT) w]
set misses 0

proc miss {what} {
  global report misses
  puts $report "MISS $what"
  incr misses
}

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_ODB)

# A routed stage has its trees, so the port budgets follow them and the
# clocks are propagated, as at sign-off.
set ::clock_tree_built [expr {$stage eq "routed"}]
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
# Every macro inside the die, placed, and clear of every other macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} { miss "macro [$inst getName] is not placed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    miss "macro [$inst getName] lies outside the die"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      miss "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts $report "macros [llength $macros]"

# ----------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  miss "check_placement: $message"
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
# Every supply pin on a supply net, and each supply net in one piece.
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    set kind  [$mterm getSigType]
    if {($kind eq "POWER" || $kind eq "GROUND") && [$term getNet] eq "NULL"} {
      miss "supply pin [$inst getName]/[$mterm getName] is unconnected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      miss "supply net [$net getName]: $message"
    }
  }
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
if {$stage eq "routed"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  puts $report "unrouted_nets $unrouted"
  if {$unrouted > 0} { miss "$unrouted signal nets have no wires" }
}

# ----------------------------------------------------------------------
# Slack at the slow corner
# ----------------------------------------------------------------------
# A routed stage is timed on its extracted parasitics, a placed one on
# the placement estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "routed"} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts $report "setup_wns_ns [format %.3f $wns]"

# A negative slack passes only where the open items list it.
set listed 0
set pending [open $::env(CHECK_PENDING) r]
foreach line [split [read $pending] "\n"] {
  if {[string match "$::env(CHECK_LEVEL):slack*" $line]} { set listed 1 }
}
close $pending
if {$wns < 0 && !$listed} { miss "setup slack $wns ns is negative and not listed as open" }

puts $report "misses $misses"
close $report
exit [expr {$misses > 0}]
