# ======================================================================
# bdu_slice_func.sdc : slice constraints, functional mode
# ======================================================================

# ----------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------
set clk_period          8.0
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
# Budgets for slice 3, the far end of the broadcast. The feed-through arc
# gets what the two port delays leave of the period: 8.0 - 4.0 - 2.7 less
# the setup uncertainty, 1.06 ns.
set bc_arrival          4.0
set bc_leave            2.7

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
# across the gap between neighbours.
set res_arrival         3.7
set res_leave           4.2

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
