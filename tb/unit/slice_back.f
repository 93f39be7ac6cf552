// ======================================================================
// slice_back.f : files of the slice back-half unit test
// ======================================================================
--timescale 1ns/1ps
-DFUNCTIONAL
rtl/bdu_pkg.sv
rtl/clock_gate.sv
rtl/sram_sp.sv
rtl/divide_q8.sv
rtl/isqrt32.sv
rtl/slice_vector.sv
rtl/slice_estimate.sv
rtl/slice_detect.sv
rtl/slice_out.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/unit/slice_back_tb.sv
