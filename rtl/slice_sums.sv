// ======================================================================
// slice_sums.sv : lag-sum read-modify-write on two sum banks
// ======================================================================

module slice_sums
  import bdu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Difference and position tags
  input  logic signed [DIFF_BITS-1:0] diff_re,
  input  logic signed [DIFF_BITS-1:0] diff_im,
  input  logic                        tag3_valid,
  input  logic [LAG_BITS-1:0]         tag3_pos,
  input  logic                        tag4_valid,
  input  logic                        tag4_bank,
  input  logic                        tag5_valid,
  input  logic                        tag5_bank,
  input  logic                        tag5_first,
  input  logic                        tag6_valid,
  input  logic [LAG_BITS-1:0]         tag6_pos,

  // Slot fields
  input  logic [LOCAL_BITS-1:0]       read_beam,
  input  logic [LOCAL_BITS-1:0]       slot_beam,
  input  logic [SAMPLE_BITS-1:0]      slot_sample,
  input  logic                        slot_monitor,

  // Lag stream
  output logic                        lag_valid,
  output logic [LAG_BITS-1:0]         lag_pos,
  output logic [SUM_BITS-1:0]         lag_re,
  output logic [SUM_BITS-1:0]         lag_im,
  output logic [LOCAL_BITS-1:0]       lag_beam,
  output logic [SAMPLE_BITS-1:0]      lag_sample,
  output logic                        lag_monitor
);

  localparam int WORDS = 256;
  localparam int ADDR_BITS = $clog2(WORDS);

  // ----------------------------------------------------------------------
  // Banks: read at S + 4 + c, write at S + 7 + c
  // ----------------------------------------------------------------------

  // Lag l(c) of beam b lives in bank c[0] at {b, c[2:1]}
  logic [1:0]                 bank_read;
  logic [1:0]                 bank_write;
  logic [ADDR_BITS-1:0]       read_addr;
  logic [ADDR_BITS-1:0]       write_addr;
  logic [1:0][ADDR_BITS-1:0]  bank_addr;
  logic [1:0][63:0]           read_data;
  logic [SUM_BITS-1:0]        add_re;
  logic [SUM_BITS-1:0]        add_im;

  assign read_addr  = {read_beam, tag3_pos[LAG_BITS-1:1]};
  assign write_addr = {slot_beam, tag6_pos[LAG_BITS-1:1]};

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign bank_read[b]  = tag3_valid && (tag3_pos[0] == b[0]);
    assign bank_write[b] = tag6_valid && (tag6_pos[0] == b[0]);
    assign bank_addr[b]  = bank_write[b] ? write_addr : read_addr;
  end

  sram_sp #(
    .WORDS (WORDS),
    .BITS  (64)
  ) u_bank0 (
    .clk    (clk),
    .enable (bank_read[0] || bank_write[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  ({add_re, add_im}),
    .rdata  (read_data[0])
  );

  sram_sp #(
    .WORDS (WORDS),
    .BITS  (64)
  ) u_bank1 (
    .clk    (clk),
    .enable (bank_read[1] || bank_write[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  ({add_re, add_im}),
    .rdata  (read_data[1])
  );

  // The distance of 3 is odd and slots start on even edges, so a bank
  // never meets a read and a write in one cycle.
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || !(bank_read[0] && bank_write[0]));
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || !(bank_read[1] && bank_write[1]));

  // ----------------------------------------------------------------------
  // Output registers (edge S + 5 + c)
  // ----------------------------------------------------------------------

  logic [1:0][63:0] read_q;

  for (genvar b = 0; b < 2; b++) begin : g_output
    logic        read_clk;
    logic [63:0] data_q;

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (tag4_valid && (tag4_bank == b[0])),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= read_data[b];
      end
    end

    assign read_q[b] = data_q;
  end

  // ----------------------------------------------------------------------
  // Add register (edge S + 6 + c)
  // ----------------------------------------------------------------------

  logic        add_clk;
  logic [63:0] base;

  clock_gate u_add_gate (
    .clk         (clk),
    .enable      (tag5_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  // First slot of a beam: the stored sum is taken as 0
  assign base = tag5_first ? '0 : read_q[tag5_bank];

  always_ff @(posedge add_clk or negedge rst_n) begin
    if (!rst_n) begin
      add_re <= '0;
      add_im <= '0;
    end else begin
      add_re <= base[63:32] + SUM_BITS'(diff_re);
      add_im <= base[31:0] + SUM_BITS'(diff_im);
    end
  end

  // ----------------------------------------------------------------------
  // Lag stream
  // ----------------------------------------------------------------------

  assign lag_valid   = tag6_valid;
  assign lag_pos     = tag6_pos;
  assign lag_re      = add_re;
  assign lag_im      = add_im;
  assign lag_beam    = slot_beam;
  assign lag_sample  = slot_sample;
  assign lag_monitor = slot_monitor;

endmodule
