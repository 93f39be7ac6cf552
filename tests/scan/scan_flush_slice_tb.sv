// ======================================================================
// scan_flush_slice_tb.sv : shift-mode flush of the slice netlist
// ======================================================================

`timescale 1ns/1ps

module scan_flush_slice_tb;

  localparam real SHIFT_HALF_NS = 20.0;
  localparam int  CHAINS        = 8;
  localparam real WATCHDOG_NS   = 10_000_000.0;

  // ====================================================================
  // Device under test
  // ====================================================================

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [3:0]  bc_out_valid;
  logic [63:0] bc_out_pair;
  logic [5:0]  bc_out_beam;
  logic [15:0] bc_out_sample;
  logic        bc_out_first;
  logic        bc_out_end;
  logic        bc_out_monitor;
  logic        bc_out_permit;
  logic [15:0] cfg_out_gate_start;
  logic [15:0] cfg_out_gate_end;
  logic [7:0]  cfg_out_threshold;
  logic        res_out_valid;
  logic [63:0] res_out_data;
  logic        res_out_kind;
  logic [5:0]  res_out_beam;
  logic [2:0]  res_out_lag;
  logic [1:0]  res_out_pos;
  logic        res_in_ready;

  // Functional inputs stay at 0: in shift every flop takes SCD
  bdu_slice dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .bc_in_valid        (4'd0),
    .bc_in_pair         (64'd0),
    .bc_in_beam         (6'd0),
    .bc_in_sample       (16'd0),
    .bc_in_first        (1'b0),
    .bc_in_end          (1'b0),
    .bc_in_monitor      (1'b0),
    .bc_in_permit       (1'b0),
    .cfg_in_gate_start  (16'd0),
    .cfg_in_gate_end    (16'd0),
    .cfg_in_threshold   (8'd0),
    .res_out_valid      (res_out_valid),
    .res_out_ready      (1'b0),
    .res_out_data       (res_out_data),
    .res_out_kind       (res_out_kind),
    .res_out_beam       (res_out_beam),
    .res_out_lag        (res_out_lag),
    .res_out_pos        (res_out_pos),
    .scan_in            (scan_in),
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
    .res_in_valid       (1'b0),
    .res_in_ready       (res_in_ready),
    .res_in_data        (64'd0),
    .res_in_kind        (1'b0),
    .res_in_beam        (6'd0),
    .res_in_lag         (3'd0),
    .res_in_pos         (2'd0),
    .scan_out           (scan_out)
  );

  // ====================================================================
  // Shift mode
  // ====================================================================

  // The slice's clk pin carries the shift clock
  initial begin
    clk       = 1'b1;
    rst_n     = 1'b1;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    forever #(SHIFT_HALF_NS) clk = ~clk;
  end

  logic done;
  int   errors;

  scan_flush_checker #(
    .CHAINS (CHAINS)
  ) u_checker (
    .shift_clk (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .done      (done),
    .errors    (errors)
  );

  initial begin
    wait (done);
    #1;
    if (errors == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $error("SCAN FLUSH FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "scan_flush: watchdog");
  end

endmodule
