// ======================================================================
// bdu_calib.sv : calibration table and range correction
// ======================================================================

module bdu_calib (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Readout port
  input  logic        read,
  input  logic [7:0]  read_beam,
  output logic [31:0] table_word,

  // Register port
  input  logic        table_valid,
  input  logic        table_write,
  input  logic [7:0]  table_index,
  input  logic [31:0] table_wdata,
  output logic        table_done,
  output logic [31:0] table_rdata,

  // Correction of one record
  input  logic        calib_on,
  input  logic        rec_found,
  input  logic [23:0] rec_pos,
  input  logic [7:0]  rec_qmax,
  input  logic [31:0] rec_entry,
  output logic [23:0] cal_range,
  output logic        cal_weak
);

  // ======================================================================
  // Table
  // ======================================================================

  // The readout has the table first. A register access waits for a cycle
  // without a readout read.
  logic       served;
  logic       access;
  logic       accessed;
  logic       mem_enable;
  logic       mem_write;
  logic [7:0] mem_addr;
  logic       word_clk;

  assign access     = table_valid & ~served & ~read;
  assign mem_enable = read | access;
  assign mem_write  = ~read & table_write;
  assign mem_addr   = read ? read_beam : table_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served     <= 1'b0;
      accessed   <= 1'b0;
      table_done <= 1'b0;
    end else begin
      served     <= table_valid & (served | access);
      accessed   <= access;
      table_done <= accessed;
    end
  end

  sram_sp #(
    .WORDS (256),
    .BITS  (32)
  ) u_mem (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (table_wdata),
    .rdata  (table_word)
  );

  // Register read data
  // Taken on a gated clock so that the macro output meets a flop with no
  // enable mux in front of it.
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accessed),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_rdata <= 32'd0;
    end else begin
      table_rdata <= table_word;
    end
  end

  // ======================================================================
  // Range correction
  // ======================================================================

  logic signed [25:0] offset;
  logic signed [25:0] shifted;
  logic [7:0]         min_quality;

  assign offset      = 26'(signed'(rec_entry[23:0]));
  assign shifted     = signed'({2'b00, rec_pos}) + offset;
  assign min_quality = rec_entry[31:24];

  always_comb begin
    if (!rec_found) begin
      cal_range = 24'd0;
    end else if (!calib_on) begin
      cal_range = rec_pos;
    end else if (shifted < 0) begin
      cal_range = 24'd0;
    end else if (shifted[24]) begin
      cal_range = 24'hFF_FFFF;
    end else begin
      cal_range = shifted[23:0];
    end
  end

  assign cal_weak = rec_found & calib_on & (rec_qmax < min_quality);

endmodule
