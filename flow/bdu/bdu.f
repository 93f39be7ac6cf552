// ======================================================================
// bdu.f : RTL file list of the top, slices as black boxes
// ======================================================================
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
rtl/bdu_slice.sv
rtl/bdu.sv
