# ======================================================================
# case.sdc : constraints of the reduced flat timing design
# ======================================================================

create_clock -name clk -period 8.0 [get_ports clk]
set_input_delay  1.0 -clock clk [get_ports din]
set_output_delay 1.0 -clock clk [get_ports dout]
set_load 0.010 [all_outputs]
