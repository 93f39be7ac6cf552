// ======================================================================
// slice_lanes.sv : two complex multiply lanes, new minus old
// ======================================================================

module slice_lanes
  import bdu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Operands and position tags
  input  logic [1:0][63:0]            win_word,
  input  logic                        tag1_valid,
  input  logic [LAG_BITS-1:0]         tag1_pos,
  input  logic                        tag1_new,
  input  logic                        tag2_valid,
  input  logic                        tag2_start,
  input  logic                        tag2_new,
  input  logic                        tag3_valid,
  input  logic                        tag4_valid,
  input  logic                        tag4_new,

  // Difference t(new) - t(old)
  output logic signed [DIFF_BITS-1:0] diff_re,
  output logic signed [DIFF_BITS-1:0] diff_im
);

  localparam int PROD_BITS  = 32;
  localparam int PART_BITS  = 33;
  localparam int SHIFT      = 4;
  localparam int TRUNC_BITS = PART_BITS - SHIFT;

  // ----------------------------------------------------------------------
  // Port operands
  // ----------------------------------------------------------------------

  // The words of position 0 carry p[r] and p[r-8], one per bank. For the
  // later positions they are kept in port_q, swapped whenever the new side
  // moves to the other bank, so the multipliers see one select only.
  logic             port_load;
  logic             port_clk;
  logic             swap;
  logic [1:0][31:0] port_q;
  logic [1:0][31:0] port;

  assign port_load = tag1_valid && (tag1_pos != '0);
  assign swap      = tag1_new ^ tag2_new;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_port
    assign port[lane] = tag2_start ? win_word[lane][63:32] : port_q[lane];
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_q <= '0;
    end else if (swap) begin
      port_q <= {port[0], port[1]};
    end else begin
      port_q <= port;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 1: products (edge S + 3 + c)
  // ----------------------------------------------------------------------

  logic                      product_clk;
  logic [1:0][PROD_BITS-1:0] prod_ac;
  logic [1:0][PROD_BITS-1:0] prod_bd;
  logic [1:0][PROD_BITS-1:0] prod_bc;
  logic [1:0][PROD_BITS-1:0] prod_ad;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (tag2_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // p = a + jb, s = c + jd
  for (genvar lane = 0; lane < 2; lane++) begin : g_product
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic signed [15:0] c;
    logic signed [15:0] d;

    assign a = port[lane][31:16];
    assign b = port[lane][15:0];
    assign c = win_word[lane][31:16];
    assign d = win_word[lane][15:0];

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        prod_ac[lane] <= '0;
        prod_bd[lane] <= '0;
        prod_bc[lane] <= '0;
        prod_ad[lane] <= '0;
      end else begin
        prod_ac[lane] <= a * c;
        prod_bd[lane] <= b * d;
        prod_bc[lane] <= b * c;
        prod_ad[lane] <= a * d;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: p * conj(s) (edge S + 4 + c)
  // ----------------------------------------------------------------------

  logic                      part_clk;
  logic [1:0][PART_BITS-1:0] part_re;
  logic [1:0][PART_BITS-1:0] part_im;

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (tag3_valid),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_part
    always_ff @(posedge part_clk or negedge rst_n) begin
      if (!rst_n) begin
        part_re[lane] <= '0;
        part_im[lane] <= '0;
      end else begin
        part_re[lane] <= PART_BITS'(signed'(prod_ac[lane])) + PART_BITS'(signed'(prod_bd[lane]));
        part_im[lane] <= PART_BITS'(signed'(prod_bc[lane])) - PART_BITS'(signed'(prod_ad[lane]));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stage 3: t(new) - t(old) (edge S + 5 + c)
  // ----------------------------------------------------------------------

  logic                         diff_clk;
  logic signed [TRUNC_BITS-1:0] new_re;
  logic signed [TRUNC_BITS-1:0] new_im;
  logic signed [TRUNC_BITS-1:0] old_re;
  logic signed [TRUNC_BITS-1:0] old_im;

  clock_gate u_diff_gate (
    .clk         (clk),
    .enable      (tag4_valid),
    .test_enable (scan_en),
    .gated_clk   (diff_clk)
  );

  // t() drops the low SHIFT bits, which rounds toward minus infinity
  assign new_re = tag4_new ? part_re[1][PART_BITS-1:SHIFT] : part_re[0][PART_BITS-1:SHIFT];
  assign new_im = tag4_new ? part_im[1][PART_BITS-1:SHIFT] : part_im[0][PART_BITS-1:SHIFT];
  assign old_re = tag4_new ? part_re[0][PART_BITS-1:SHIFT] : part_re[1][PART_BITS-1:SHIFT];
  assign old_im = tag4_new ? part_im[0][PART_BITS-1:SHIFT] : part_im[1][PART_BITS-1:SHIFT];

  always_ff @(posedge diff_clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_re <= '0;
      diff_im <= '0;
    end else begin
      diff_re <= DIFF_BITS'(new_re) - DIFF_BITS'(old_re);
      diff_im <= DIFF_BITS'(new_im) - DIFF_BITS'(old_im);
    end
  end

endmodule
