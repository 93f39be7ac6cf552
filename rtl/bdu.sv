// ======================================================================
// bdu.sv : Spirula-BDU top, hub units and four slices
// ======================================================================

module bdu
  import bdu_pkg::*;
(
  // Clocks, resets and test
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pclk,
  input  logic               presetn,
  input  logic               scan_clk,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [CHAINS-1:0]  scan_in,
  output logic [CHAINS-1:0]  scan_out,

  // APB3
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  // Beamformer stream
  input  logic               bf_valid,
  output logic               bf_ready,
  input  logic [63:0]        bf_data,
  input  logic               bf_first,
  input  logic               bf_last,

  // Record stream
  output logic               det_valid,
  input  logic               det_ready,
  output logic [63:0]        det_data,
  output logic               det_kind,
  output logic               det_last
);

  // ======================================================================
  // Clocks and resets
  // ======================================================================

  logic core_clk;
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic core_up;

  bdu_clkrst u_clkrst (
    .clk        (clk),
    .pclk       (pclk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .core_up    (core_up)
  );

  // ======================================================================
  // Registers
  // ======================================================================

  logic                   cfg_staged;
  logic                   staged_monitor;
  logic                   staged_calib;
  logic [7:0]             staged_beam;
  logic [SAMPLE_BITS-1:0] staged_gate_start;
  logic [SAMPLE_BITS-1:0] staged_gate_end;
  logic [7:0]             staged_threshold;
  logic [15:0]            pings;
  logic [15:0]            framing;
  logic [15:0]            drops_det;
  logic [15:0]            drops_mon;
  logic                   table_valid;
  logic                   table_write;
  logic [7:0]             table_index;
  logic [31:0]            table_wdata;
  logic                   table_done;
  logic [31:0]            table_rdata;

  bdu_regs u_regs (
    .pclk              (apb_clk),
    .prst_n            (apb_rst_n),
    .core_up           (core_up),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .cfg_staged        (cfg_staged),
    .staged_monitor    (staged_monitor),
    .staged_calib      (staged_calib),
    .staged_beam       (staged_beam),
    .staged_gate_start (staged_gate_start),
    .staged_gate_end   (staged_gate_end),
    .staged_threshold  (staged_threshold),
    .pings             (pings),
    .framing           (framing),
    .drops_det         (drops_det),
    .drops_mon         (drops_mon),
    .table_valid       (table_valid),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_wdata       (table_wdata),
    .table_done        (table_done),
    .table_rdata       (table_rdata)
  );

  // ======================================================================
  // Ingress
  // ======================================================================

  logic [SLICES-1:0]      bc_valid;
  logic [63:0]            bc_pair;
  logic [LOCAL_BITS-1:0]  bc_beam;
  logic [SAMPLE_BITS-1:0] bc_sample;
  logic                   bc_first;
  logic                   bc_end;
  logic                   bc_end_kept;
  logic                   bc_monitor;
  logic                   end_calib;
  logic                   bc_permit;
  logic [SAMPLE_BITS-1:0] cfg_gate_start;
  logic [SAMPLE_BITS-1:0] cfg_gate_end;
  logic [7:0]             cfg_threshold;

  bdu_ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .bf_valid          (bf_valid),
    .bf_ready          (bf_ready),
    .bf_data           (bf_data),
    .bf_first          (bf_first),
    .bf_last           (bf_last),
    .cfg_staged        (cfg_staged),
    .staged_monitor    (staged_monitor),
    .staged_calib      (staged_calib),
    .staged_beam       (staged_beam),
    .staged_gate_start (staged_gate_start),
    .staged_gate_end   (staged_gate_end),
    .staged_threshold  (staged_threshold),
    .bc_valid          (bc_valid),
    .bc_pair           (bc_pair),
    .bc_beam           (bc_beam),
    .bc_sample         (bc_sample),
    .bc_first          (bc_first),
    .bc_end            (bc_end),
    .bc_monitor        (bc_monitor),
    .end_calib         (end_calib),
    .cfg_gate_start    (cfg_gate_start),
    .cfg_gate_end      (cfg_gate_end),
    .cfg_threshold     (cfg_threshold),
    .framing           (framing)
  );

  // ======================================================================
  // Detection buffer and calibration
  // ======================================================================

  logic                  res_valid;
  logic                  res_ready;
  logic [63:0]           res_data;
  logic                  res_kind;
  logic [LOCAL_BITS-1:0] res_beam;
  logic [LAG_BITS-1:0]   res_lag;
  logic [1:0]            res_pos;
  logic                  table_read;
  logic [7:0]            table_beam;
  logic [31:0]           table_word;
  logic                  calib_on;
  logic                  rec_found;
  logic [23:0]           rec_pos;
  logic [7:0]            rec_qmax;
  logic [31:0]           rec_entry;
  logic [23:0]           cal_range;
  logic                  cal_weak;

  bdu_detbuf u_detbuf (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_kind   (res_kind),
    .res_beam   (res_beam),
    .res_lag    (res_lag),
    .res_pos    (res_pos),
    .ping_end   (bc_end),
    .ping_calib (end_calib),
    .permit     (bc_permit),
    .end_kept   (bc_end_kept),
    .table_read (table_read),
    .table_beam (table_beam),
    .table_word (table_word),
    .calib_on   (calib_on),
    .rec_found  (rec_found),
    .rec_pos    (rec_pos),
    .rec_qmax   (rec_qmax),
    .rec_entry  (rec_entry),
    .cal_range  (cal_range),
    .cal_weak   (cal_weak),
    .det_valid  (det_valid),
    .det_ready  (det_ready),
    .det_data   (det_data),
    .det_kind   (det_kind),
    .det_last   (det_last),
    .pings      (pings),
    .drops_det  (drops_det),
    .drops_mon  (drops_mon)
  );

  bdu_calib u_calib (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .read        (table_read),
    .read_beam   (table_beam),
    .table_word  (table_word),
    .table_valid (table_valid),
    .table_write (table_write),
    .table_index (table_index),
    .table_wdata (table_wdata),
    .table_done  (table_done),
    .table_rdata (table_rdata),
    .calib_on    (calib_on),
    .rec_found   (rec_found),
    .rec_pos     (rec_pos),
    .rec_qmax    (rec_qmax),
    .rec_entry   (rec_entry),
    .cal_range   (cal_range),
    .cal_weak    (cal_weak)
  );

  // ======================================================================
  // Slices
  // ======================================================================

  // Broadcast and configuration run east from the hub through every slice,
  // results run west from slice 3, and scan chains follow the row. Index k
  // of each link array is what enters slice k from the west.
  logic [SLICES-1:0]      link_bc_valid   [SLICES];
  logic [63:0]            link_bc_pair    [SLICES];
  logic [LOCAL_BITS-1:0]  link_bc_beam    [SLICES];
  logic [SAMPLE_BITS-1:0] link_bc_sample  [SLICES];
  logic                   link_bc_first   [SLICES];
  logic                   link_bc_end     [SLICES];
  logic                   link_bc_monitor [SLICES];
  logic                   link_bc_permit  [SLICES];
  logic [SAMPLE_BITS-1:0] link_gate_start [SLICES];
  logic [SAMPLE_BITS-1:0] link_gate_end   [SLICES];
  logic [7:0]             link_threshold  [SLICES];

  // Index k of each result array is what leaves slice k to the west
  logic                   link_res_valid  [SLICES+1];
  logic                   link_res_ready  [SLICES];
  logic [63:0]            link_res_data   [SLICES+1];
  logic                   link_res_kind   [SLICES+1];
  logic [LOCAL_BITS-1:0]  link_res_beam   [SLICES+1];
  logic [LAG_BITS-1:0]    link_res_lag    [SLICES+1];
  logic [1:0]             link_res_pos    [SLICES+1];

  logic [CHAINS-1:0]      link_scan       [SLICES+1];

  // Hub into slice 0
  assign link_bc_valid[0]   = bc_valid;
  assign link_bc_pair[0]    = bc_pair;
  assign link_bc_beam[0]    = bc_beam;
  assign link_bc_sample[0]  = bc_sample;
  assign link_bc_first[0]   = bc_first;
  assign link_bc_end[0]     = bc_end_kept;
  assign link_bc_monitor[0] = bc_monitor;
  assign link_bc_permit[0]  = bc_permit;
  assign link_gate_start[0] = cfg_gate_start;
  assign link_gate_end[0]   = cfg_gate_end;
  assign link_threshold[0]  = cfg_threshold;

  // Slice 0 into the hub
  assign res_valid         = link_res_valid[0];
  assign link_res_ready[0] = res_ready;
  assign res_data          = link_res_data[0];
  assign res_kind          = link_res_kind[0];
  assign res_beam          = link_res_beam[0];
  assign res_lag           = link_res_lag[0];
  assign res_pos           = link_res_pos[0];

  // Nothing east of slice 3
  assign link_res_valid[SLICES] = 1'b0;
  assign link_res_data[SLICES]  = 64'd0;
  assign link_res_kind[SLICES]  = 1'b0;
  assign link_res_beam[SLICES]  = '0;
  assign link_res_lag[SLICES]   = '0;
  assign link_res_pos[SLICES]   = 2'd0;

  // Scan chains
  assign link_scan[0] = scan_in;
  assign scan_out     = link_scan[SLICES];

  bdu_slice u_slice0 (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .bc_in_valid        (link_bc_valid[0]),
    .bc_in_pair         (link_bc_pair[0]),
    .bc_in_beam         (link_bc_beam[0]),
    .bc_in_sample       (link_bc_sample[0]),
    .bc_in_first        (link_bc_first[0]),
    .bc_in_end          (link_bc_end[0]),
    .bc_in_monitor      (link_bc_monitor[0]),
    .bc_in_permit       (link_bc_permit[0]),
    .cfg_in_gate_start  (link_gate_start[0]),
    .cfg_in_gate_end    (link_gate_end[0]),
    .cfg_in_threshold   (link_threshold[0]),
    .res_out_valid      (link_res_valid[0]),
    .res_out_ready      (link_res_ready[0]),
    .res_out_data       (link_res_data[0]),
    .res_out_kind       (link_res_kind[0]),
    .res_out_beam       (link_res_beam[0]),
    .res_out_lag        (link_res_lag[0]),
    .res_out_pos        (link_res_pos[0]),
    .scan_in            (link_scan[0]),
    .bc_out_valid       (link_bc_valid[1]),
    .bc_out_pair        (link_bc_pair[1]),
    .bc_out_beam        (link_bc_beam[1]),
    .bc_out_sample      (link_bc_sample[1]),
    .bc_out_first       (link_bc_first[1]),
    .bc_out_end         (link_bc_end[1]),
    .bc_out_monitor     (link_bc_monitor[1]),
    .bc_out_permit      (link_bc_permit[1]),
    .cfg_out_gate_start (link_gate_start[1]),
    .cfg_out_gate_end   (link_gate_end[1]),
    .cfg_out_threshold  (link_threshold[1]),
    .res_in_valid       (link_res_valid[1]),
    .res_in_ready       (link_res_ready[1]),
    .res_in_data        (link_res_data[1]),
    .res_in_kind        (link_res_kind[1]),
    .res_in_beam        (link_res_beam[1]),
    .res_in_lag         (link_res_lag[1]),
    .res_in_pos         (link_res_pos[1]),
    .scan_out           (link_scan[1])
  );

  bdu_slice u_slice1 (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .bc_in_valid        (link_bc_valid[1]),
    .bc_in_pair         (link_bc_pair[1]),
    .bc_in_beam         (link_bc_beam[1]),
    .bc_in_sample       (link_bc_sample[1]),
    .bc_in_first        (link_bc_first[1]),
    .bc_in_end          (link_bc_end[1]),
    .bc_in_monitor      (link_bc_monitor[1]),
    .bc_in_permit       (link_bc_permit[1]),
    .cfg_in_gate_start  (link_gate_start[1]),
    .cfg_in_gate_end    (link_gate_end[1]),
    .cfg_in_threshold   (link_threshold[1]),
    .res_out_valid      (link_res_valid[1]),
    .res_out_ready      (link_res_ready[1]),
    .res_out_data       (link_res_data[1]),
    .res_out_kind       (link_res_kind[1]),
    .res_out_beam       (link_res_beam[1]),
    .res_out_lag        (link_res_lag[1]),
    .res_out_pos        (link_res_pos[1]),
    .scan_in            (link_scan[1]),
    .bc_out_valid       (link_bc_valid[2]),
    .bc_out_pair        (link_bc_pair[2]),
    .bc_out_beam        (link_bc_beam[2]),
    .bc_out_sample      (link_bc_sample[2]),
    .bc_out_first       (link_bc_first[2]),
    .bc_out_end         (link_bc_end[2]),
    .bc_out_monitor     (link_bc_monitor[2]),
    .bc_out_permit      (link_bc_permit[2]),
    .cfg_out_gate_start (link_gate_start[2]),
    .cfg_out_gate_end   (link_gate_end[2]),
    .cfg_out_threshold  (link_threshold[2]),
    .res_in_valid       (link_res_valid[2]),
    .res_in_ready       (link_res_ready[2]),
    .res_in_data        (link_res_data[2]),
    .res_in_kind        (link_res_kind[2]),
    .res_in_beam        (link_res_beam[2]),
    .res_in_lag         (link_res_lag[2]),
    .res_in_pos         (link_res_pos[2]),
    .scan_out           (link_scan[2])
  );

  bdu_slice u_slice2 (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .bc_in_valid        (link_bc_valid[2]),
    .bc_in_pair         (link_bc_pair[2]),
    .bc_in_beam         (link_bc_beam[2]),
    .bc_in_sample       (link_bc_sample[2]),
    .bc_in_first        (link_bc_first[2]),
    .bc_in_end          (link_bc_end[2]),
    .bc_in_monitor      (link_bc_monitor[2]),
    .bc_in_permit       (link_bc_permit[2]),
    .cfg_in_gate_start  (link_gate_start[2]),
    .cfg_in_gate_end    (link_gate_end[2]),
    .cfg_in_threshold   (link_threshold[2]),
    .res_out_valid      (link_res_valid[2]),
    .res_out_ready      (link_res_ready[2]),
    .res_out_data       (link_res_data[2]),
    .res_out_kind       (link_res_kind[2]),
    .res_out_beam       (link_res_beam[2]),
    .res_out_lag        (link_res_lag[2]),
    .res_out_pos        (link_res_pos[2]),
    .scan_in            (link_scan[2]),
    .bc_out_valid       (link_bc_valid[3]),
    .bc_out_pair        (link_bc_pair[3]),
    .bc_out_beam        (link_bc_beam[3]),
    .bc_out_sample      (link_bc_sample[3]),
    .bc_out_first       (link_bc_first[3]),
    .bc_out_end         (link_bc_end[3]),
    .bc_out_monitor     (link_bc_monitor[3]),
    .bc_out_permit      (link_bc_permit[3]),
    .cfg_out_gate_start (link_gate_start[3]),
    .cfg_out_gate_end   (link_gate_end[3]),
    .cfg_out_threshold  (link_threshold[3]),
    .res_in_valid       (link_res_valid[3]),
    .res_in_ready       (link_res_ready[3]),
    .res_in_data        (link_res_data[3]),
    .res_in_kind        (link_res_kind[3]),
    .res_in_beam        (link_res_beam[3]),
    .res_in_lag         (link_res_lag[3]),
    .res_in_pos         (link_res_pos[3]),
    .scan_out           (link_scan[3])
  );

  // Slice 3's east outputs are left open
  bdu_slice u_slice3 (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .bc_in_valid        (link_bc_valid[3]),
    .bc_in_pair         (link_bc_pair[3]),
    .bc_in_beam         (link_bc_beam[3]),
    .bc_in_sample       (link_bc_sample[3]),
    .bc_in_first        (link_bc_first[3]),
    .bc_in_end          (link_bc_end[3]),
    .bc_in_monitor      (link_bc_monitor[3]),
    .bc_in_permit       (link_bc_permit[3]),
    .cfg_in_gate_start  (link_gate_start[3]),
    .cfg_in_gate_end    (link_gate_end[3]),
    .cfg_in_threshold   (link_threshold[3]),
    .res_out_valid      (link_res_valid[3]),
    .res_out_ready      (link_res_ready[3]),
    .res_out_data       (link_res_data[3]),
    .res_out_kind       (link_res_kind[3]),
    .res_out_beam       (link_res_beam[3]),
    .res_out_lag        (link_res_lag[3]),
    .res_out_pos        (link_res_pos[3]),
    .scan_in            (link_scan[3]),
    .bc_out_valid       (),
    .bc_out_pair        (),
    .bc_out_beam        (),
    .bc_out_sample      (),
    .bc_out_first       (),
    .bc_out_end         (),
    .bc_out_monitor     (),
    .bc_out_permit      (),
    .cfg_out_gate_start (),
    .cfg_out_gate_end   (),
    .cfg_out_threshold  (),
    .res_in_valid       (link_res_valid[SLICES]),
    .res_in_ready       (),
    .res_in_data        (link_res_data[SLICES]),
    .res_in_kind        (link_res_kind[SLICES]),
    .res_in_beam        (link_res_beam[SLICES]),
    .res_in_lag         (link_res_lag[SLICES]),
    .res_in_pos         (link_res_pos[SLICES]),
    .scan_out           (link_scan[SLICES])
  );

endmodule
