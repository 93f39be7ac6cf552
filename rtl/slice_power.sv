// ======================================================================
// slice_power.sv : port and starboard window powers, Ps per lag
// ======================================================================

module slice_power
  import bdu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Operands and position tags
  input  logic [1:0][63:0]                win_word,
  input  logic                            tag2_valid,
  input  logic                            tag2_start,
  input  logic                            tag3_valid,
  input  logic [LAG_BITS-1:0]             tag3_pos,
  input  logic                            tag4_valid,
  input  logic [LAG_BITS-1:0]             tag4_pos,
  input  logic                            tag4_new,
  input  logic                            tag5_valid,
  input  logic [LAG_BITS-1:0]             tag5_pos,
  input  logic                            tag5_first,
  input  logic                            tag6_valid,
  input  logic [LAG_BITS-1:0]             tag6_pos,
  input  logic [LOCAL_BITS-1:0]           read_beam,
  input  logic [LOCAL_BITS-1:0]           slot_beam,

  // Power stream
  output logic                            pow_valid,
  output logic [POWER_BITS-1:0]           pow_pp,
  output logic [LAGS-1:0][POWER_BITS-1:0] pow_ps
);

  localparam int SQUARE_BITS = 31;
  localparam int UNIT_BITS   = 29;
  localparam int DELTA_BITS  = 30;

  logic start3;
  logic start4;

  assign start3 = tag3_valid && (tag3_pos == '0);
  assign start4 = tag4_valid && (tag4_pos == '0);

  // ----------------------------------------------------------------------
  // Stage 1: squares (edge S + 3 + c)
  // ----------------------------------------------------------------------

  // Starboard squares are taken in every position, port squares only in
  // position 0, which carries p[r] and p[r-8].
  logic                             square_clk;
  logic                             port_square_clk;
  logic [1:0][1:0][SQUARE_BITS-1:0] square_s;
  logic [1:0][1:0][SQUARE_BITS-1:0] square_p;

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (tag2_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  clock_gate u_port_square_gate (
    .clk         (clk),
    .enable      (tag2_start),
    .test_enable (scan_en),
    .gated_clk   (port_square_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_square
    logic signed [15:0] p_i;
    logic signed [15:0] p_q;
    logic signed [15:0] s_i;
    logic signed [15:0] s_q;
    logic signed [31:0] p_i_square;
    logic signed [31:0] p_q_square;
    logic signed [31:0] s_i_square;
    logic signed [31:0] s_q_square;

    assign p_i        = win_word[b][63:48];
    assign p_q        = win_word[b][47:32];
    assign s_i        = win_word[b][31:16];
    assign s_q        = win_word[b][15:0];
    assign p_i_square = p_i * p_i;
    assign p_q_square = p_q * p_q;
    assign s_i_square = s_i * s_i;
    assign s_q_square = s_q * s_q;

    // A square is at most 2^30, so its sign bit is dropped
    always_ff @(posedge square_clk or negedge rst_n) begin
      if (!rst_n) begin
        square_s[b] <= '0;
      end else begin
        square_s[b][0] <= SQUARE_BITS'(s_i_square);
        square_s[b][1] <= SQUARE_BITS'(s_q_square);
      end
    end

    always_ff @(posedge port_square_clk or negedge rst_n) begin
      if (!rst_n) begin
        square_p[b] <= '0;
      end else begin
        square_p[b][0] <= SQUARE_BITS'(p_i_square);
        square_p[b][1] <= SQUARE_BITS'(p_q_square);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: u() (edge S + 4 + c)
  // ----------------------------------------------------------------------

  logic                      unit_clk;
  logic                      port_unit_clk;
  logic [1:0][UNIT_BITS-1:0] unit_s;
  logic [1:0][UNIT_BITS-1:0] unit_p;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (tag3_valid),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  clock_gate u_port_unit_gate (
    .clk         (clk),
    .enable      (start3),
    .test_enable (scan_en),
    .gated_clk   (port_unit_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_unit
    logic [SQUARE_BITS:0] sum_s;
    logic [SQUARE_BITS:0] sum_p;

    assign sum_s = (SQUARE_BITS + 1)'(square_s[b][0]) + (SQUARE_BITS + 1)'(square_s[b][1]);
    assign sum_p = (SQUARE_BITS + 1)'(square_p[b][0]) + (SQUARE_BITS + 1)'(square_p[b][1]);

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        unit_s[b] <= '0;
      end else begin
        unit_s[b] <= UNIT_BITS'(sum_s >> 3);
      end
    end

    always_ff @(posedge port_unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        unit_p[b] <= '0;
      end else begin
        unit_p[b] <= UNIT_BITS'(sum_p >> 3);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stage 3: u(new) - u(old) (edge S + 5 + c)
  // ----------------------------------------------------------------------

  logic                  delta_clk;
  logic                  port_delta_clk;
  logic [DELTA_BITS-1:0] delta_s;
  logic [DELTA_BITS-1:0] delta_p;
  logic [UNIT_BITS-1:0]  new_s;
  logic [UNIT_BITS-1:0]  old_s;
  logic [UNIT_BITS-1:0]  new_p;
  logic [UNIT_BITS-1:0]  old_p;

  clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (tag4_valid),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  clock_gate u_port_delta_gate (
    .clk         (clk),
    .enable      (start4),
    .test_enable (scan_en),
    .gated_clk   (port_delta_clk)
  );

  assign new_s = tag4_new ? unit_s[1] : unit_s[0];
  assign old_s = tag4_new ? unit_s[0] : unit_s[1];
  assign new_p = tag4_new ? unit_p[1] : unit_p[0];
  assign old_p = tag4_new ? unit_p[0] : unit_p[1];

  always_ff @(posedge delta_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_s <= '0;
    end else begin
      delta_s <= DELTA_BITS'(new_s) - DELTA_BITS'(old_s);
    end
  end

  always_ff @(posedge port_delta_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_p <= '0;
    end else begin
      delta_p <= DELTA_BITS'(new_p) - DELTA_BITS'(old_p);
    end
  end

  // ----------------------------------------------------------------------
  // Power macro: read at S + 4, write at S + 7
  // ----------------------------------------------------------------------

  logic                            mem_read;
  logic                            mem_write;
  logic [LOCAL_BITS-1:0]           mem_addr;
  logic [63:0]                     mem_data;
  logic                            mem_clk;
  logic [63:0]                     mem_q;
  logic [POWER_BITS-1:0]           pp_sum;
  logic [LAGS-1:0][POWER_BITS-1:0] ps_sum;

  assign mem_read  = start3;
  assign mem_write = tag6_valid && (tag6_pos == '0);
  assign mem_addr  = mem_write ? slot_beam : read_beam;

  sram_sp #(
    .WORDS (64),
    .BITS  (64)
  ) u_mem (
    .clk    (clk),
    .enable (mem_read || mem_write),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  ({pp_sum, ps_sum[0]}),
    .rdata  (mem_data)
  );

  clock_gate u_mem_gate (
    .clk         (clk),
    .enable      (start4),
    .test_enable (scan_en),
    .gated_clk   (mem_clk)
  );

  always_ff @(posedge mem_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_q <= '0;
    end else begin
      mem_q <= mem_data;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 4: powers per lag (edges S + 6 to S + 5 + K)
  // ----------------------------------------------------------------------

  // Ps[l] = Ps[l+1] + dd(l), where dd(l) = u(s[r-l]) - u(s[r-l-8]) is the
  // starboard delta of the position of lag l. So Ps[1] is the Ps stored by
  // the last slot, a positive lag subtracts the deltas of lags 1 .. l-1
  // from it, and a negative lag adds those of lags l .. -1 to the new Ps.
  logic                  sum_clk;
  logic [POWER_BITS-1:0] base_pp;
  logic [POWER_BITS-1:0] base_ps;
  logic [POWER_BITS-1:0] step_p;
  logic [POWER_BITS-1:0] step_s;
  logic [POWER_BITS-1:0] new_ps;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (tag5_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // First slot of a beam: the stored word is taken as 0
  assign base_pp = tag5_first ? '0 : mem_q[63:32];
  assign base_ps = tag5_first ? '0 : mem_q[31:0];
  assign step_p  = POWER_BITS'(signed'(delta_p));
  assign step_s  = POWER_BITS'(signed'(delta_s));
  assign new_ps  = base_ps + step_s;

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_sum <= '0;
      ps_sum <= '0;
    end else if (tag5_pos == '0) begin
      pp_sum <= base_pp + step_p;
      for (int j = 0; j < LAGS; j++) begin
        ps_sum[j] <= (j > 0 && j < LAGS / 2) ? base_ps : new_ps;
      end
    end else begin
      for (int j = 2; j < LAGS / 2; j++) begin
        if (int'(tag5_pos) < j) begin
          ps_sum[j] <= ps_sum[j] - step_s;
        end
      end
      for (int j = LAGS / 2; j < LAGS; j++) begin
        if (int'(tag5_pos) >= j) begin
          ps_sum[j] <= ps_sum[j] + step_s;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Power stream, with position K - 1
  // ----------------------------------------------------------------------

  assign pow_valid = tag6_valid && (tag6_pos == LAG_BITS'(LAGS - 1));
  assign pow_pp    = pp_sum;
  assign pow_ps    = ps_sum;

endmodule
