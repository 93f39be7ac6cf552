// ======================================================================
// four_state_top_tb.sv : top netlist leaves reset with known outputs
// ======================================================================

`timescale 1ns/1ps

module four_state_top_tb;

  localparam real CLK_HALF_NS  = 4.0;
  localparam real PCLK_HALF_NS = 10.0;
  localparam int  CORE_CYCLES  = 16;
  localparam int  APB_CYCLES   = 4;
  localparam int  RUN_CYCLES   = 400;
  localparam int  APB_TIMEOUT  = 200;
  localparam real WATCHDOG_NS  = 1_000_000.0;

  // ====================================================================
  // Device under test
  // ====================================================================

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [7:0]  scan_out;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        bf_ready;
  logic        det_valid;
  logic [63:0] det_data;
  logic        det_kind;
  logic        det_last;

  // Function mode with idle streams: nothing offered, records taken
  bdu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .bf_valid    (1'b0),
    .bf_ready    (bf_ready),
    .bf_data     (64'd0),
    .bf_first    (1'b0),
    .bf_last     (1'b0),
    .det_valid   (det_valid),
    .det_ready   (1'b1),
    .det_data    (det_data),
    .det_kind    (det_kind),
    .det_last    (det_last)
  );

  // ====================================================================
  // Control outputs
  // ====================================================================

  localparam int OUTPUTS = 7;
  string      names [OUTPUTS] = '{"bf_ready", "det_valid", "det_kind", "det_last",
                                  "apb_pready", "apb_pslverr", "scan_out"};
  logic [7:0] values [OUTPUTS];

  always_comb begin
    values[0] = 8'(bf_ready);
    values[1] = 8'(det_valid);
    values[2] = 8'(det_kind);
    values[3] = 8'(det_last);
    values[4] = 8'(apb_pready);
    values[5] = 8'(apb_pslverr);
    values[6] = scan_out;
  end

  int  unknown_samples [OUTPUTS];
  int  first_unknown   [OUTPUTS];
  int  samples;
  int  errors;
  bit  sampling;

  always @(negedge clk) begin
    if (sampling) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(values[i])) begin
          unknown_samples[i]++;
          if (first_unknown[i] < 0) first_unknown[i] = samples;
        end
      end
    end
  end

  // ====================================================================
  // Clocks
  // ====================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // ====================================================================
  // APB reads after the idle run
  // ====================================================================

  // prdata is judged only in the cycle that completes a read
  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected);
    int waited;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = address;
    @(negedge pclk);
    penable = 1'b1;
    waited  = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready !== 1'b1) begin
      errors++;
      $error("four_state: read of %03h not completed in %0d pclk cycles", address, APB_TIMEOUT);
    end else if ($isunknown(apb_prdata) || apb_pslverr !== 1'b0) begin
      errors++;
      $error("four_state: read of %03h gave prdata %h, pslverr %b", address, apb_prdata, apb_pslverr);
    end else if (apb_prdata !== expected) begin
      errors++;
      $error("four_state: read of %03h gave %08h, reset value %08h", address, apb_prdata, expected);
    end else begin
      $display("four_state: read of %03h gave its reset value %08h", address, apb_prdata);
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // ====================================================================
  // Reset and run
  // ====================================================================

  initial begin
    int unknown_before;
    errors         = 0;
    samples        = 0;
    sampling       = 1'b0;
    unknown_before = 0;
    psel           = 1'b0;
    penable        = 1'b0;
    pwrite         = 1'b0;
    paddr          = '0;
    pwdata         = '0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_samples[i] = 0;
      first_unknown[i]   = -1;
    end

    // Unknown start: every flop and SRAM word holds X until reset
    rst_n   = 1'b1;
    presetn = 1'b1;
    #1;
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(values[i])) begin
        unknown_before++;
        $display("four_state: %s unknown before reset", names[i]);
      end
    end
    repeat (4) @(negedge clk);

    // Both resets at their minimum lengths: rst_n for 16 clk cycles,
    // which also covers 4 pclk cycles, and presetn for 4 pclk cycles.
    fork
      begin
        rst_n = 1'b0;
        repeat (CORE_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (APB_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
    join

    // The core must hold off the stream while it is in reset
    if (bf_ready !== 1'b0 || det_valid !== 1'b0) begin
      errors++;
      $error("four_state: bf_ready %b, det_valid %b at the end of reset", bf_ready, det_valid);
    end

    sampling = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);

`ifdef ID_VERSION_2
    apb_read(12'h000, 32'h5342_0208);
`else
    apb_read(12'h000, 32'h5342_0108);
`endif
    apb_read(12'h004, 32'h0000_0000);
    apb_read(12'h008, 32'hFFFF_0000);
    apb_read(12'h00C, 32'h0000_0000);
    apb_read(12'h010, 32'h0000_0000);
    sampling = 1'b0;

    // Verdict
    $display("four_state: %0d outputs unknown before reset, %0d clk cycles sampled after it",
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
