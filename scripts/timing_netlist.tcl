# ======================================================================
# timing_netlist.tcl : netlist of a layout with its antenna diodes
# ======================================================================

# The stock flow's netlist leaves out every physical-only cell, antenna
# diodes too, whose pins the extraction still lists as loads. Only cells
# without a signal pin (fill, taps) are left out here.
read_db $::env(NETLIST_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
