# ======================================================================
# tight.sdc : a period that no path of the reduced design meets
# ======================================================================

create_clock -name clk -period 0.2 [get_ports clk]
set_input_delay  0.1 -clock clk [get_ports din]
set_output_delay 0.1 -clock clk [get_ports dout]
set_load 0.010 [all_outputs]
