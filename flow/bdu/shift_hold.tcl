# ======================================================================
# shift_hold.tcl : hold repair in scan shift mode at both corners
# ======================================================================

# The flow repairs in functional mode, with scan_en free and the hold
# checks between clk and pclk kept. What that leaves out is timed only
# in shift mode: the resets straight from their ports through the
# synchronizers' test bypass, against scan_clk.
define_corners slow fast
foreach lib $::env(HOLD_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(HOLD_LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(HOLD_ODB)

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] port_hold.tcl]

# Extra hold asked of the paths from the reset ports (TOP_RESET_HOLD_EXTRA,
# unset or 0 for none). The clock tree's later steps can take that much
# off their removal slack in shift mode.
if {[info exists ::env(TOP_RESET_HOLD_EXTRA)] && [string trim $::env(TOP_RESET_HOLD_EXTRA)] ne ""
    && $::env(TOP_RESET_HOLD_EXTRA) > 0} {
  set_input_delay {*}[at_mean_arrival $port_hold_clock] -min [expr {-$::env(TOP_RESET_HOLD_EXTRA)}] \
    [get_ports {rst_n presetn}]
  puts "reset hold: rst_n and presetn ask $::env(TOP_RESET_HOLD_EXTRA) ns more hold of $port_hold_clock"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(HOLD_DONT_USE)
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $::env(HOLD_OUT)
