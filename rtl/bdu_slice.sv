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

  // ====================================================================
  // Reset
  // ====================================================================
  logic slice_rst_n;

  reset_sync #(
    .STAGES (2)
  ) u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (slice_rst_n)
  );

  // ====================================================================
  // Slot sequencer and feed-through
  // ====================================================================
  logic                         win_enable;
  logic [1:0]                   win_write;
  logic [LOCAL_BITS+2:0]        win_addr;
  logic [63:0]                  win_pair;
  logic                         win_load;
  logic [1:0]                   win_keep;
  logic [1:0]                   win_take;
  logic                         tag1_valid;
  logic [LAG_BITS-1:0]          tag1_pos;
  logic                         tag1_new;
  logic                         tag2_valid;
  logic                         tag2_start;
  logic                         tag2_new;
  logic                         tag3_valid;
  logic [LAG_BITS-1:0]          tag3_pos;
  logic                         tag4_valid;
  logic [LAG_BITS-1:0]          tag4_pos;
  logic                         tag4_new;
  logic                         tag5_valid;
  logic [LAG_BITS-1:0]          tag5_pos;
  logic                         tag5_first;
  logic                         tag6_valid;
  logic [LAG_BITS-1:0]          tag6_pos;
  logic [LOCAL_BITS-1:0]        read_beam;
  logic [LOCAL_BITS-1:0]        slot_beam;
  logic [SAMPLE_BITS-1:0]       slot_sample;
  logic                         slot_monitor;
  logic                         mark_first;
  logic [SAMPLE_BITS-1:0]       mark_gate_start;
  logic [SAMPLE_BITS-1:0]       mark_gate_end;
  logic [7:0]                   mark_threshold;
  logic                         mark_end;
  logic                         mark_permit;

  slice_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .scan_en            (scan_en),
    .bc_in_valid        (bc_in_valid),
    .bc_in_pair         (bc_in_pair),
    .bc_in_beam         (bc_in_beam),
    .bc_in_sample       (bc_in_sample),
    .bc_in_first        (bc_in_first),
    .bc_in_end          (bc_in_end),
    .bc_in_monitor      (bc_in_monitor),
    .bc_in_permit       (bc_in_permit),
    .cfg_in_gate_start  (cfg_in_gate_start),
    .cfg_in_gate_end    (cfg_in_gate_end),
    .cfg_in_threshold   (cfg_in_threshold),
    .bc_out_valid       (bc_out_valid),
    .bc_out_pair        (bc_out_pair),
    .bc_out_beam        (bc_out_beam),
    .bc_out_sample      (bc_out_sample),
    .bc_out_first       (bc_out_first),
    .bc_out_end         (bc_out_end),
    .bc_out_monitor     (bc_out_monitor),
    .bc_out_permit      (bc_out_permit),
    .cfg_out_gate_start (cfg_out_gate_start),
    .cfg_out_gate_end   (cfg_out_gate_end),
    .cfg_out_threshold  (cfg_out_threshold),
    .win_enable         (win_enable),
    .win_write          (win_write),
    .win_addr           (win_addr),
    .win_pair           (win_pair),
    .win_load           (win_load),
    .win_keep           (win_keep),
    .win_take           (win_take),
    .tag1_valid         (tag1_valid),
    .tag1_pos           (tag1_pos),
    .tag1_new           (tag1_new),
    .tag2_valid         (tag2_valid),
    .tag2_start         (tag2_start),
    .tag2_new           (tag2_new),
    .tag3_valid         (tag3_valid),
    .tag3_pos           (tag3_pos),
    .tag4_valid         (tag4_valid),
    .tag4_pos           (tag4_pos),
    .tag4_new           (tag4_new),
    .tag5_valid         (tag5_valid),
    .tag5_pos           (tag5_pos),
    .tag5_first         (tag5_first),
    .tag6_valid         (tag6_valid),
    .tag6_pos           (tag6_pos),
    .read_beam          (read_beam),
    .slot_beam          (slot_beam),
    .slot_sample        (slot_sample),
    .slot_monitor       (slot_monitor),
    .mark_first         (mark_first),
    .mark_gate_start    (mark_gate_start),
    .mark_gate_end      (mark_gate_end),
    .mark_threshold     (mark_threshold),
    .mark_end           (mark_end),
    .mark_permit        (mark_permit)
  );

  // ====================================================================
  // Window banks
  // ====================================================================
  logic [1:0][63:0] win_word;

  slice_window u_window (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .win_enable (win_enable),
    .win_write  (win_write),
    .win_addr   (win_addr),
    .win_pair   (win_pair),
    .win_load   (win_load),
    .win_keep   (win_keep),
    .win_take   (win_take),
    .win_word   (win_word)
  );

  // ====================================================================
  // Multiply lanes
  // ====================================================================
  logic signed [DIFF_BITS-1:0] diff_re;
  logic signed [DIFF_BITS-1:0] diff_im;

  slice_lanes u_lanes (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .win_word   (win_word),
    .tag1_valid (tag1_valid),
    .tag1_pos   (tag1_pos),
    .tag1_new   (tag1_new),
    .tag2_valid (tag2_valid),
    .tag2_start (tag2_start),
    .tag2_new   (tag2_new),
    .tag3_valid (tag3_valid),
    .tag4_valid (tag4_valid),
    .tag4_new   (tag4_new),
    .diff_re    (diff_re),
    .diff_im    (diff_im)
  );

  // ====================================================================
  // Powers
  // ====================================================================
  logic                            pow_valid;
  logic [POWER_BITS-1:0]           pow_pp;
  logic [LAGS-1:0][POWER_BITS-1:0] pow_ps;

  slice_power u_power (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .win_word   (win_word),
    .tag2_valid (tag2_valid),
    .tag2_start (tag2_start),
    .tag3_valid (tag3_valid),
    .tag3_pos   (tag3_pos),
    .tag4_valid (tag4_valid),
    .tag4_pos   (tag4_pos),
    .tag4_new   (tag4_new),
    .tag5_valid (tag5_valid),
    .tag5_pos   (tag5_pos),
    .tag5_first (tag5_first),
    .tag6_valid (tag6_valid),
    .tag6_pos   (tag6_pos),
    .read_beam  (read_beam),
    .slot_beam  (slot_beam),
    .pow_valid  (pow_valid),
    .pow_pp     (pow_pp),
    .pow_ps     (pow_ps)
  );

  // ====================================================================
  // Lag sums
  // ====================================================================
  logic                   lag_valid;
  logic [LAG_BITS-1:0]    lag_pos;
  logic [SUM_BITS-1:0]    lag_re;
  logic [SUM_BITS-1:0]    lag_im;
  logic [LOCAL_BITS-1:0]  lag_beam;
  logic [SAMPLE_BITS-1:0] lag_sample;
  logic                   lag_monitor;

  slice_sums u_sums (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .diff_re      (diff_re),
    .diff_im      (diff_im),
    .tag3_valid   (tag3_valid),
    .tag3_pos     (tag3_pos),
    .tag4_valid   (tag4_valid),
    .tag4_bank    (tag4_pos[0]),
    .tag5_valid   (tag5_valid),
    .tag5_bank    (tag5_pos[0]),
    .tag5_first   (tag5_first),
    .tag6_valid   (tag6_valid),
    .tag6_pos     (tag6_pos),
    .read_beam    (read_beam),
    .slot_beam    (slot_beam),
    .slot_sample  (slot_sample),
    .slot_monitor (slot_monitor),
    .lag_valid    (lag_valid),
    .lag_pos      (lag_pos),
    .lag_re       (lag_re),
    .lag_im       (lag_im),
    .lag_beam     (lag_beam),
    .lag_sample   (lag_sample),
    .lag_monitor  (lag_monitor)
  );

  // ====================================================================
  // Vectoring
  // ====================================================================
  logic                   vec_valid;
  logic [LAG_BITS-1:0]    vec_pos;
  logic [SUM_BITS:0]      vec_magnitude;
  logic [PHASE_BITS-1:0]  vec_phase;
  logic [LOCAL_BITS-1:0]  vec_beam;
  logic [SAMPLE_BITS-1:0] vec_sample;

  slice_vector u_vector (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .lag_valid     (lag_valid),
    .lag_pos       (lag_pos),
    .lag_re        (lag_re),
    .lag_im        (lag_im),
    .lag_beam      (lag_beam),
    .lag_sample    (lag_sample),
    .vec_valid     (vec_valid),
    .vec_pos       (vec_pos),
    .vec_magnitude (vec_magnitude),
    .vec_phase     (vec_phase),
    .vec_beam      (vec_beam),
    .vec_sample    (vec_sample)
  );

  // ====================================================================
  // Peak, delay and coherence
  // ====================================================================
  logic                   est_valid;
  logic [LOCAL_BITS-1:0]  est_beam;
  logic [SAMPLE_BITS-1:0] est_sample;
  logic [15:0]            est_delay;
  logic [7:0]             est_coherence;

  slice_estimate u_estimate (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .scan_en          (scan_en),
    .vec_valid        (vec_valid),
    .vec_pos          (vec_pos),
    .vec_magnitude    (vec_magnitude),
    .vec_coarse_phase (vec_phase[PHASE_BITS-1:10]),
    .vec_beam         (vec_beam),
    .vec_sample       (vec_sample),
    .pow_valid        (pow_valid),
    .pow_pp           (pow_pp),
    .pow_ps           (pow_ps),
    .est_valid        (est_valid),
    .est_beam         (est_beam),
    .est_sample       (est_sample),
    .est_delay        (est_delay),
    .est_coherence    (est_coherence)
  );

  // ====================================================================
  // Detector and end-of-ping walk
  // ====================================================================
  logic                  rec_valid;
  logic                  rec_ready;
  logic [35:0]           rec_data;
  logic [LOCAL_BITS-1:0] rec_beam;

  slice_detect u_detect (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .est_valid       (est_valid),
    .est_beam        (est_beam),
    .est_sample      (est_sample),
    .est_delay       (est_delay),
    .est_coherence   (est_coherence),
    .mark_first      (mark_first),
    .mark_gate_start (mark_gate_start),
    .mark_gate_end   (mark_gate_end),
    .mark_threshold  (mark_threshold),
    .mark_end        (mark_end),
    .mark_permit     (mark_permit),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .rec_beam        (rec_beam)
  );

  // ====================================================================
  // Result chain stage
  // ====================================================================
  slice_out u_out (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .lag_valid     (lag_valid),
    .lag_pos       (lag_pos),
    .lag_re        (lag_re),
    .lag_im        (lag_im),
    .lag_beam      (lag_beam),
    .lag_monitor   (lag_monitor),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_beam      (rec_beam),
    .res_out_valid (res_out_valid),
    .res_out_ready (res_out_ready),
    .res_out_data  (res_out_data),
    .res_out_kind  (res_out_kind),
    .res_out_beam  (res_out_beam),
    .res_out_lag   (res_out_lag),
    .res_out_pos   (res_out_pos),
    .res_in_valid  (res_in_valid),
    .res_in_ready  (res_in_ready),
    .res_in_data   (res_in_data),
    .res_in_kind   (res_in_kind),
    .res_in_beam   (res_in_beam),
    .res_in_lag    (res_in_lag),
    .res_in_pos    (res_in_pos)
  );

  // ====================================================================
  // Scan
  // ====================================================================
  // The chains are stitched by the layout flow, which drives these pins
  // from the last flop of each chain.
  assign scan_out = '0;

endmodule
