// ======================================================================
// slice_window.sv : window buffer on two 512x64 banks
// ======================================================================

module slice_window
  import bdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Schedule
  input  logic                  win_enable,
  input  logic [1:0]            win_write,
  input  logic [LOCAL_BITS+2:0] win_addr,
  input  logic [63:0]           win_pair,
  input  logic                  win_load,
  input  logic [1:0]            win_keep,
  input  logic [1:0]            win_take,

  // Operand words by bank
  output logic [1:0][63:0]      win_word
);

  localparam int WORDS = 512;

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  logic [1:0][63:0] read_data;

  sram_sp #(
    .WORDS (WORDS),
    .BITS  (64)
  ) u_bank0 (
    .clk    (clk),
    .enable (win_enable),
    .write  (win_write[0]),
    .addr   (win_addr),
    .wdata  (win_pair),
    .rdata  (read_data[0])
  );

  sram_sp #(
    .WORDS (WORDS),
    .BITS  (64)
  ) u_bank1 (
    .clk    (clk),
    .enable (win_enable),
    .write  (win_write[1]),
    .addr   (win_addr),
    .wdata  (win_pair),
    .rdata  (read_data[1])
  );

  // ----------------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------------

  logic             load_clk;
  logic [1:0][63:0] read_q;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (win_load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= read_data;
    end
  end

  // ----------------------------------------------------------------------
  // Operand words
  // ----------------------------------------------------------------------

  // A masked pair has neither select set. In position K/2 the new-side
  // bank was written, not read, so its word comes from the input register.
  for (genvar b = 0; b < 2; b++) begin : g_word
    assign win_word[b] = (read_q[b] & {64{win_keep[b]}}) | (win_pair & {64{win_take[b]}});
  end

endmodule
