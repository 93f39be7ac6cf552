# ======================================================================
# bdu_slice_shift.sdc : slice constraints, scan shift mode
# ======================================================================

# ----------------------------------------------------------------------
# Clock scan_clk (on the slice's clk port)
# ----------------------------------------------------------------------
set scan_period         40.0
set setup_uncertainty   0.24
set hold_uncertainty    0.05

create_clock -name scan_clk -period $scan_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks scan_clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Shift mode opens every clock gate, bypasses the reset synchronizer and
# selects the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------
# Tester budgets
# ----------------------------------------------------------------------
# Every port, the scan ports among them, gets a fifth of the shift period
# on each side. The tester holds rst_n high while it shifts.
set port_budget         [expr {0.2 * $scan_period}]

set inputs [all_inputs -no_clocks]

set_input_delay  {*}$outside -max $port_budget $inputs
set_input_delay  {*}$outside -min 0.0          $inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0.0          [all_outputs]
