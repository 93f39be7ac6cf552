// ======================================================================
// bdu_slice.sv : 64-beam correlator and detector slice
// ======================================================================

module bdu_slice
  import bdu_pkg::*;
(
  // South edge
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,

  // West edge: broadcast in
  input  logic [SLICES-1:0]      bc_in_valid,
  input  logic [63:0]            bc_in_pair,
  input  logic [LOCAL_BITS-1:0]  bc_in_beam,
  input  logic [SAMPLE_BITS-1:0] bc_in_sample,
  input  logic                   bc_in_first,
  input  logic                   bc_in_end,
  input  logic                   bc_in_monitor,
  input  logic                   bc_in_permit,

  // West edge: configuration in
  input  logic [SAMPLE_BITS-1:0] cfg_in_gate_start,
  input  logic [SAMPLE_BITS-1:0] cfg_in_gate_end,
  input  logic [7:0]             cfg_in_threshold,

  // West edge: result chain out
  output logic                   res_out_valid,
  input  logic                   res_out_ready,
  output logic [63:0]            res_out_data,
  output logic                   res_out_kind,
  output logic [LOCAL_BITS-1:0]  res_out_beam,
  output logic [LAG_BITS-1:0]    res_out_lag,
  output logic [1:0]             res_out_pos,

  // West edge: scan in
  input  logic [CHAINS-1:0]      scan_in,

  // East edge: broadcast out
  output logic [SLICES-1:0]      bc_out_valid,
  output logic [63:0]            bc_out_pair,
  output logic [LOCAL_BITS-1:0]  bc_out_beam,
  output logic [SAMPLE_BITS-1:0] bc_out_sample,
  output logic                   bc_out_first,
  output logic                   bc_out_end,
  output logic                   bc_out_monitor,
  output logic                   bc_out_permit,

  // East edge: configuration out
  output logic [SAMPLE_BITS-1:0] cfg_out_gate_start,
  output logic [SAMPLE_BITS-1:0] cfg_out_gate_end,
  output logic [7:0]             cfg_out_threshold,

  // East edge: result chain in
  input  logic                   res_in_valid,
  output logic                   res_in_ready,
  input  logic [63:0]            res_in_data,
  input  logic                   res_in_kind,
  input  logic [LOCAL_BITS-1:0]  res_in_beam,
  input  logic [LAG_BITS-1:0]    res_in_lag,
  input  logic [1:0]             res_in_pos,

  // East edge: scan out
  output logic [CHAINS-1:0]      scan_out
);

endmodule
