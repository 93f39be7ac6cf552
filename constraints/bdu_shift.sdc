# ======================================================================
# bdu_shift.sdc : top-level constraints, scan shift mode
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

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
# Shift mode: both clock muxes in u_clkrst pass scan_clk to the core and
# APB registers, the reset synchronizers are bypassed and every scan flop
# takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]

# Scan chains, a fifth of the shift period each way
set_input_delay  {*}$scan_outside -max 8.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# Tester-driven resets, synchronous to scan_clk while the synchronizers
# are bypassed
set_input_delay  {*}$scan_outside -max 8.0 [get_ports {rst_n presetn}]
set_input_delay  {*}$scan_outside -min 0.0 [get_ports {rst_n presetn}]

# Functional ports toggle during shift; they get the same fifth
set func_inputs [get_ports {bf_valid bf_data[*] bf_first bf_last det_ready
                            apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set func_outputs [get_ports {bf_ready det_valid det_data[*] det_kind det_last
                             apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$scan_outside -max 8.0 $func_inputs
set_input_delay  {*}$scan_outside -min 0.0 $func_inputs
set_output_delay {*}$scan_outside -max 8.0 $func_outputs
set_output_delay {*}$scan_outside -min 0.0 $func_outputs
