# ======================================================================
# bdu_slice_fast_func.sdc : slice constraints of the 137.5 MHz grade, func mode
# ======================================================================

# ----------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------
set clk_period          7.27
set setup_uncertainty   0.24
set hold_uncertainty    0.05

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Functional mode holds the scan controls low, so the scan muxes pass D
# and the reset synchronizer drives the resets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------
# Broadcast and configuration (west in, east out)
# ----------------------------------------------------------------------
# Budgets for slice 3, the far end of the broadcast, derived again from
# the top at 7.27 ns (physical design, slice section 8.3). The broadcast
# reached slice 3's west edge 3.63 ns after that slice's mean clock
# arrival at the final top and 3.69 ns at its global route, so slice 3 is
# given 3.8 ns. What leaves the east edge is read only by the next slice,
# within the same budget. This check of the arc launches late and
# captures early at the slice's own mean clock arrival, which adds 5% of
# that 1.6 ns arrival on each side, 0.16 ns that the path through the
# strip does not see: the arc gets 7.27 - 0.24 - 3.8 - 2.2 = 1.03 ns here,
# 0.88 ns of it for the wires and buffers, which the slice's own arc
# check holds.
set bc_arrival          3.8
set bc_leave            2.2

set bc_inputs  [get_ports {bc_in_* cfg_in_*}]
set bc_outputs [get_ports {bc_out_* cfg_out_*}]

set_input_delay  {*}$outside -max $bc_arrival $bc_inputs
set_input_delay  {*}$outside -min 0.0         $bc_inputs
set_output_delay {*}$outside -max $bc_leave   $bc_outputs
set_output_delay {*}$outside -min 0.0         $bc_outputs

# ----------------------------------------------------------------------
# Result chain (west out, east in)
# ----------------------------------------------------------------------
# One register stage per slice, so each link is register to register
# across the gap between neighbours. The two budgets add up to the period
# less the setup uncertainty, the 0.05 ns gap and 0.22 ns of margin.
set res_arrival         3.4
set res_leave           3.9

set res_inputs  [get_ports {res_in_valid res_in_data* res_in_kind res_in_beam* res_in_lag* res_in_pos* res_out_ready}]
set res_outputs [get_ports {res_out_valid res_out_data* res_out_kind res_out_beam* res_out_lag* res_out_pos* res_in_ready}]

set_input_delay  {*}$outside -max $res_arrival $res_inputs
set_input_delay  {*}$outside -min 0.0          $res_inputs
set_output_delay {*}$outside -max $res_leave   $res_outputs
set_output_delay {*}$outside -min 0.0          $res_outputs

# ----------------------------------------------------------------------
# Scan and test controls
# ----------------------------------------------------------------------
set scan_budget         [expr {0.2 * $clk_period}]

set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0          [get_ports scan_out*]

# ----------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------
set reset_bound         4.0

set_input_delay {*}$outside -max 0.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# rst_n is asynchronous to clk and only reaches the two synchronizer
# stages here, so it gets a wire bound and no hold check.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
