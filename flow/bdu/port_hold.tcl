# ======================================================================
# port_hold.tcl : extra hold on the core-clock outputs for repair
# ======================================================================

# Flat timing of the strip counts the output budgets from the mean clock
# arrival of every register, slices included, which lies about 0.19 ns
# after the hub's own mean at the fast corner. Hold repair therefore asks
# the core-clock outputs for that much more than the constraints do; the
# reports and sign-off keep the committed constraints.
set port_hold_clock   [lindex [all_clocks] 0]
foreach clock {clk scan_clk} {
  if {[llength [get_clocks -quiet $clock]]} { set port_hold_clock $clock; break }
}
set port_hold_outputs [get_ports {bf_ready det_valid det_data[*] det_kind det_last}]
set_output_delay {*}[at_mean_arrival $port_hold_clock] -min [expr {-$::env(TOP_PORT_HOLD_EXTRA)}] $port_hold_outputs
puts "port hold: [llength $port_hold_outputs] outputs ask $::env(TOP_PORT_HOLD_EXTRA) ns more hold of $port_hold_clock"
