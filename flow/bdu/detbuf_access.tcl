# ======================================================================
# detbuf_access.tcl : trial route of the placed top, buffer pin access
# ======================================================================

# A routed copy of the placed design, not a stage of the flow: it shows
# whether the turned buffer's pins, all on its west edge on Metal2, are
# reached. Violations left by the router go to trial_drc.rpt.
read_db $::env(ACCESS_ODB)
source $::env(FASTROUTE_TCL)

pin_access
global_route -allow_congestion
detailed_route -droute_end_iter 12 -output_drc $::env(ACCESS_OUT)/trial_drc.rpt

set block [ord::get_db_block]
set buffer ""
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_256x64_* [[$inst getMaster] getName]] &&
      [string match *u_detbuf* [$inst getName]]} { set buffer $inst }
}

# Every signal pin of the buffer on a net with a load must hold a point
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

set reached 0
set missed {}
set unloaded {}
foreach iterm [$buffer getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { lappend unloaded [[$iterm getMTerm] getName]; continue }
  if {[touches $net [$iterm getBBox]]} { incr reached } else { lappend missed [[$iterm getMTerm] getName] }
}
# Router violations left within 20 um of the buffer count against it
set box    [$buffer getBBox]
set dbu    [$block getDbUnitsPerMicron]
set margin 20.0
set near   0
set report [open $::env(ACCESS_OUT)/trial_drc.rpt r]
foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $report]] {
  if {$x1 >= [$box xMin] / $dbu - $margin && $x0 <= [$box xMax] / $dbu + $margin &&
      $y1 >= [$box yMin] / $dbu - $margin && $y0 <= [$box yMax] / $dbu + $margin} { incr near }
}
close $report

set handle [open $::env(ACCESS_OUT)/detbuf_access.txt w]
puts $handle "orientation [$buffer getOrient], pins with a net reached: $reached, missed: [llength $missed]"
if {[llength $missed]} { puts $handle "missed: [join $missed { }]" }
puts $handle "outputs that drive nothing, so have no route: [llength $unloaded]"
puts $handle "router violations within $margin um of the buffer: $near"
close $handle
write_def $::env(ACCESS_OUT)/bdu_trial_route.def
