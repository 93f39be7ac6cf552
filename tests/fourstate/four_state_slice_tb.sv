// ======================================================================
// four_state_slice_tb.sv : slice netlist leaves reset with known outputs
// ======================================================================

`timescale 1ns/1ps

module four_state_slice_tb;

  localparam real CLK_HALF_NS  = 4.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  RUN_CYCLES   = 400;
  localparam real WATCHDOG_NS  = 1_000_000.0;

  // ====================================================================
  // Device under test
  // ====================================================================

  logic        clk;
  logic        rst_n;
  logic [7:0]  scan_out;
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

  // Idle inputs: no broadcast, no result from the east, the west ready.
  // The configuration bus carries the reset values of GATE and THRESHOLD.
  bdu_slice dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .bc_in_valid        (4'd0),
    .bc_in_pair         (64'd0),
    .bc_in_beam         (6'd0),
    .bc_in_sample       (16'd0),
    .bc_in_first        (1'b0),
    .bc_in_end          (1'b0),
    .bc_in_monitor      (1'b0),
    .bc_in_permit       (1'b0),
    .cfg_in_gate_start  (16'h0000),
    .cfg_in_gate_end    (16'hFFFF),
    .cfg_in_threshold   (8'd0),
    .res_out_valid      (res_out_valid),
    .res_out_ready      (1'b1),
    .res_out_data       (res_out_data),
    .res_out_kind       (res_out_kind),
    .res_out_beam       (res_out_beam),
    .res_out_lag        (res_out_lag),
    .res_out_pos        (res_out_pos),
    .scan_in            (8'd0),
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
  // Control outputs
  // ====================================================================

  localparam int OUTPUTS = 15;
  string      names [OUTPUTS] = '{"res_out_valid", "res_out_kind", "res_in_ready",
                                  "bc_out_valid", "bc_out_pair", "bc_out_beam", "bc_out_sample",
                                  "bc_out_first", "bc_out_end", "bc_out_monitor", "bc_out_permit",
                                  "cfg_out_gate_start", "cfg_out_gate_end", "cfg_out_threshold",
                                  "scan_out"};
  logic [63:0] values [OUTPUTS];

  // Unused upper bits are 0, so only the real bits can be unknown
  always_comb begin
    values[0]  = 64'(res_out_valid);
    values[1]  = 64'(res_out_kind);
    values[2]  = 64'(res_in_ready);
    values[3]  = 64'(bc_out_valid);
    values[4]  = bc_out_pair;
    values[5]  = 64'(bc_out_beam);
    values[6]  = 64'(bc_out_sample);
    values[7]  = 64'(bc_out_first);
    values[8]  = 64'(bc_out_end);
    values[9]  = 64'(bc_out_monitor);
    values[10] = 64'(bc_out_permit);
    values[11] = 64'(cfg_out_gate_start);
    values[12] = 64'(cfg_out_gate_end);
    values[13] = 64'(cfg_out_threshold);
    values[14] = 64'(scan_out);
  end

  int unknown_samples [OUTPUTS];
  int first_unknown   [OUTPUTS];
  int samples;
  int unknown_before;

  // ====================================================================
  // Clock, reset and run
  // ====================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    int errors;
    errors         = 0;
    samples        = 0;
    unknown_before = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_samples[i] = 0;
      first_unknown[i]   = -1;
    end

    // Unknown start: every flop and SRAM word holds X until reset
    rst_n = 1'b1;
    #1;
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(values[i])) begin
        unknown_before++;
        $display("four_state: %s unknown before reset", names[i]);
      end
    end
    repeat (4) @(negedge clk);

    // Reset at its minimum length, from one falling edge of clk to another
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Idle run, sampled between rising edges
    repeat (RUN_CYCLES) begin
      @(negedge clk);
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(values[i])) begin
          unknown_samples[i]++;
          if (first_unknown[i] < 0) first_unknown[i] = samples;
        end
      end
    end

    // Verdict
    $display("four_state: %0d outputs unknown before reset, %0d cycles sampled after it",
             unknown_before, samples);
    if (unknown_before == 0) begin
      errors++;
      $error("four_state: no output was unknown before reset, so the start was not unknown");
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_samples[i] != 0) begin
        errors++;
        $error("four_state: %s unknown in %0d of %0d cycles after reset, first in cycle %0d",
               names[i], unknown_samples[i], samples, first_unknown[i]);
      end else begin
        $display("four_state: %s known in every cycle", names[i]);
      end
    end
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $error("FOUR STATE FAIL: %0d", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "four_state: watchdog");
  end

endmodule
