# ======================================================================
# pins_keep.tcl : the grade's top pins where release 1.3 has them
# ======================================================================
# The pin placer sets the west edge's pins from the netlist it is given,
# so that the grade's netlist moved 163 of them by a track or two. After
# the pin placement, every signal pin is put back on the layer, shape and
# place that the final top of release 1.3 gives it (TOP_PIN_REFERENCE, a
# DEF), and the stage fails if a pin of either is missing in the other.

set block [ord::get_db_block]
set handle [open $::env(TOP_PIN_REFERENCE)]
set text [read $handle]
close $handle
set start [string first "\nPINS " $text]
set end   [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} { utl::error FLW 191 "no PINS section in $::env(TOP_PIN_REFERENCE)" }
set section [string range $text $start $end]

set reference {}
foreach entry [lrange [split $section ";"] 0 end] {
  if {![regexp {^\s*(?:PINS \d+\s*;?\s*)?-\s+(\S+)\s+\+\s+NET} $entry -> name]} continue
  if {[regexp {USE (POWER|GROUND)} $entry]} continue
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]} {
    utl::error FLW 192 "pin $name of the reference has no shape"
  }
  if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> status x y orient]} {
    utl::error FLW 193 "pin $name of the reference is not placed"
  }
  if {$orient ne "N"} { utl::error FLW 194 "pin $name of the reference is turned ($orient)" }
  dict set reference [string map {\\ ""} $name] [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

set tech  [[ord::get_db] getTech]
set moved 0
set kept  0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $reference $name]} { utl::error FLW 195 "pin $name is not in the reference" }
  lassign [dict get $reference $name] layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { utl::error FLW 196 "no layer $layer_name" }
  set same 0
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 1} {
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $boxes] == 1} {
      set box [lindex $boxes 0]
      set same [expr {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] == $x1 && [$box yMin] == $y1
                      && [$box xMax] == $x2 && [$box yMax] == $y2}]
    }
  }
  if {$same} { incr kept; continue }
  foreach bpin $bpins { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  incr moved
  dict unset reference $name
}
foreach bterm [$block getBTerms] { dict unset reference [$bterm getName] }
if {[dict size $reference]} { utl::error FLW 197 "pins of the reference missing here: [dict keys $reference]" }
puts "pins_keep: $moved pins put back where release 1.3 has them, $kept already there"
