# ======================================================================
# bdu_fast_func.sdc : top constraints of the 137.5 MHz grade, func mode
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk  -period 7.27 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Functional mode: both clock muxes pass clk and pclk, the reset
# synchronizers are in the path and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# Beamformer stream
set bf_inputs  [get_ports {bf_valid bf_data[*] bf_first bf_last}]
set bf_outputs [get_ports bf_ready]
set_input_delay  {*}$core_outside -max 3.6 $bf_inputs
set_input_delay  {*}$core_outside -min 0.0 $bf_inputs
set_output_delay {*}$core_outside -max 3.6 $bf_outputs
set_output_delay {*}$core_outside -min 0.0 $bf_outputs

# Detection stream
set det_inputs  [get_ports det_ready]
set det_outputs [get_ports {det_valid det_data[*] det_kind det_last}]
set_input_delay  {*}$core_outside -max 3.2 $det_inputs
set_input_delay  {*}$core_outside -min 0.0 $det_inputs
set_output_delay {*}$core_outside -max 3.2 $det_outputs
set_output_delay {*}$core_outside -min 0.0 $det_outputs

# APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan ports, idle in this mode but still held to a fifth of the period
set_input_delay  {*}$core_outside -max 1.454 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 1.454 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------
# rst_n asserts asynchronously and releases through the synchronizers in
# the hub and in every slice; bound its spread to one core period.
set_max_delay 7.27 -ignore_clock_latency -from [get_ports rst_n]
# Removal is settled by the synchronizers, not by the port.
set_false_path -hold -from [get_ports rst_n]

# presetn is bounded to one APB period for the same reason.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# Removal is settled by the APB synchronizer, not by the port.
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------
# The register handshake holds its data while the request crosses two
# synchronizer stages; keep the data within one core period of it.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold across the asynchronous boundary is settled by the handshake.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge and read data return under the same rule.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold across the asynchronous boundary is settled by the handshake.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
