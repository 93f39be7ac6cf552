// ======================================================================
// scan_flush_top_tb.sv : shift-mode flush of the top netlist
// ======================================================================

`timescale 1ns/1ps

module scan_flush_top_tb;

  localparam real SHIFT_HALF_NS = 20.0;
  localparam real CLK_HALF_NS   = 4.0;
  localparam real PCLK_HALF_NS  = 10.0;
  localparam int  CHAINS        = 8;
  localparam real WATCHDOG_NS   = 10_000_000.0;

  // ====================================================================
  // Device under test
  // ====================================================================

  logic              clk;
  logic              rst_n;
  logic              pclk;
  logic              presetn;
  logic              scan_clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        bf_ready;
  logic        det_valid;
  logic [63:0] det_data;
  logic        det_kind;
  logic        det_last;

  bdu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .bf_valid    (1'b0),
    .bf_ready    (bf_ready),
    .bf_data     (64'd0),
    .bf_first    (1'b0),
    .bf_last     (1'b0),
    .det_valid   (det_valid),
    .det_ready   (1'b0),
    .det_data    (det_data),
    .det_kind    (det_kind),
    .det_last    (det_last)
  );

  // ====================================================================
  // Shift mode
  // ====================================================================

  // clk and pclk keep running: the clock muxes must shut them out
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  initial begin
    scan_clk  = 1'b1;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    forever #(SHIFT_HALF_NS) scan_clk = ~scan_clk;
  end

  logic done;
  int   errors;

  scan_flush_checker #(
    .CHAINS (CHAINS)
  ) u_checker (
    .shift_clk (scan_clk),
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
