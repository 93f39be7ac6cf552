# ======================================================================
# pdn_join.tcl : core straps joined to the slices and the buffer
# ======================================================================

# The slices' TopMetal1 straps and those of the detection buffer's grid
# lie on the core grid's lines, but the grid generator stops every strap
# short of a macro. Collinear pieces of one net are bridged here when the
# break is shorter than the largest keep-out, overlapping both ends.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set tm1    [[ord::get_db_tech] findLayer TopMetal1]
set reach  [expr {round(20.0 * $dbu)}]
set grip   [expr {round(0.5 * $dbu)}]

set bridged 0
foreach name {VDD VSS} {
  set net [$block findNet $name]

  # Columns of TopMetal1 pieces, keyed by their x extent
  set columns [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1} continue
      dict lappend columns "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "bdu_slice"} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer ne $tm1} continue
      dict lappend columns "[$rect xMin] [$rect xMax]" [list [$rect yMin] [$rect yMax]]
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  dict for {span pieces} $columns {
    lassign $span x0 x1
    set pieces [lsort -integer -index 0 $pieces]
    set top [lindex $pieces 0 1]
    foreach piece [lrange $pieces 1 end] {
      lassign $piece y0 y1
      if {$y0 > $top && $y0 - $top <= $reach} {
        odb::dbSBox_create $swire $tm1 $x0 [expr {$top - $grip}] $x1 [expr {$y0 + $grip}] STRIPE
        incr bridged
      }
      set top [expr {max($top, $y1)}]
    }
  }
}
puts "bdu: $bridged TopMetal1 breaks bridged"

# A piece of the grid cut off from the rest stops the flow here.
foreach name {VDD VSS} {
  check_power_grid -net $name
}
