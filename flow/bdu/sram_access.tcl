# ======================================================================
# sram_access.tcl : trial route of the placed top, hub SRAM access
# ======================================================================

# A routed copy of the placed design, not a stage of the flow: it shows
# whether the pins of both turned hub SRAMs, all on one vertical edge on
# Metal2, are reached. Violations left by the router go to trial_drc.rpt.
read_db $::env(ACCESS_ODB)
source $::env(FASTROUTE_TCL)

pin_access
global_route -allow_congestion
detailed_route -droute_end_iter 12 -output_drc $::env(ACCESS_OUT)/trial_drc.rpt

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_256x* [[$inst getMaster] getName]]} { lappend srams $inst }
}
if {[llength $srams] != 2} { error "expected two hub SRAMs, found [llength $srams]" }

# Every signal pin of an SRAM on a net with a load must hold a point
# of its net's routing: a wire end or an access via inside the pin shape.
proc touches {net box} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set hit 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} continue
    if {[catch {$decoder getPoint} point] || [llength $point] < 2} continue
    lassign $point x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set hit 1; break }
  }
  odb::delete_dbWireDecoder $decoder
  return $hit
}

set dbu    [$block getDbUnitsPerMicron]
set margin 20.0
set report [open $::env(ACCESS_OUT)/trial_drc.rpt r]
set markers [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $report]]
close $report

set handle [open $::env(ACCESS_OUT)/sram_access.txt w]
foreach sram $srams {
  set reached 0
  set missed {}
  set unloaded {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { lappend unloaded [[$iterm getMTerm] getName]; continue }
    if {[touches $net [$iterm getBBox]]} { incr reached } else { lappend missed [[$iterm getMTerm] getName] }
  }

  # Router violations left within 20 um of the SRAM count against it
  set box  [$sram getBBox]
  set near 0
  foreach {all x0 y0 x1 y1} $markers {
    if {$x1 >= [$box xMin] / $dbu - $margin && $x0 <= [$box xMax] / $dbu + $margin &&
        $y1 >= [$box yMin] / $dbu - $margin && $y0 <= [$box yMax] / $dbu + $margin} { incr near }
  }

  set name [$sram getName]
  puts $handle "$name: orientation [$sram getOrient], pins with a net reached: $reached, missed: [llength $missed]"
  if {[llength $missed]} { puts $handle "$name: missed pins [join $missed { }]" }
  puts $handle "$name: outputs that drive nothing, so have no route: [llength $unloaded]"
  puts $handle "$name: router violations within $margin um: $near"
}
close $handle
write_def $::env(ACCESS_OUT)/bdu_trial_route.def
