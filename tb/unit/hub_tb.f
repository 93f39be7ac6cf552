// ======================================================================
// hub_tb.f : files of the hub unit test with slice stand-ins
// ======================================================================
--timescale 1ns/1ps
-DFUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
rtl/bdu_pkg.sv
rtl/sram_sp.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/bdu_clkrst.sv
rtl/bdu_regs.sv
rtl/bdu_ingress.sv
rtl/bdu_calib.sv
rtl/bdu_detbuf.sv
rtl/bdu.sv
tb/unit/slice_model.sv
tb/unit/hub_tb.sv
