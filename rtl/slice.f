// ======================================================================
// slice.f : RTL file list of bdu_slice
// ======================================================================
rtl/bdu_pkg.sv
rtl/sram_sp.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/divide_q8.sv
rtl/isqrt32.sv
rtl/slice_ctrl.sv
rtl/slice_window.sv
rtl/slice_lanes.sv
rtl/slice_power.sv
rtl/slice_sums.sv
rtl/slice_vector.sv
rtl/slice_estimate.sv
rtl/slice_detect.sv
rtl/slice_out.sv
rtl/bdu_slice.sv
