// ======================================================================
// divide_q8.sv : iterative saturating 8-bit quotient
// ======================================================================

module divide_q8 #(
  parameter int NUM_BITS  = 40,
  parameter int DEN_BITS  = 34,
  parameter int STEP_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic [NUM_BITS-1:0] numerator,
  input  logic [DEN_BITS-1:0] denominator,
  output logic                done,
  output logic [7:0]          quotient
);

  // Q8(N, D) is 0 for D = 0 and min(255, N / D) otherwise. The operands
  // are loaded at the start edge; each following edge takes STEP_BITS
  // quotient bits, so the result is valid in the cycle flagged by done,
  // 8 / STEP_BITS cycles after start. A new start may fall in that cycle.
  // STEP_BITS is 1 or 2.
  //
  // No overflow check is needed: for N >= 256 D every restoring step
  // succeeds, which gives 255. Only D = 0 is caught apart.
  localparam int STEPS      = 8 / STEP_BITS;
  localparam int COUNT_BITS = $clog2(STEPS);
  localparam int REM_BITS   = (NUM_BITS > DEN_BITS + 7) ? NUM_BITS : DEN_BITS + 7;

  logic                  unit_clk;
  logic                  busy;
  logic [COUNT_BITS-1:0] step;
  logic [REM_BITS-1:0]   remainder;
  logic [DEN_BITS+6:0]   divisor;
  logic [7:0]            bits;
  logic                  zero;

  // Working registers run only while busy
  clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ====================================================================
  // Restoring steps
  // ====================================================================

  logic [REM_BITS-1:0] remainder_next;
  logic [7:0]          bits_next;

  always_comb begin
    logic [REM_BITS:0] trial;

    remainder_next = remainder;
    bits_next      = bits;
    for (int j = 0; j < STEP_BITS; j++) begin
      trial = {1'b0, remainder_next} - (REM_BITS + 1)'(divisor >> j);
      if (!trial[REM_BITS]) begin
        remainder_next = trial[REM_BITS-1:0];
      end
      bits_next = {bits_next[6:0], !trial[REM_BITS]};
    end
  end

  assign done     = busy && step == COUNT_BITS'(STEPS - 1);
  assign quotient = zero ? 8'd0 : bits_next;

  // ====================================================================
  // Registers
  // ====================================================================

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      step      <= '0;
      remainder <= '0;
      divisor   <= '0;
      bits      <= '0;
      zero      <= 1'b0;
    end else if (start) begin
      busy      <= 1'b1;
      step      <= '0;
      remainder <= REM_BITS'(numerator);
      divisor   <= {denominator, 7'b0};
      zero      <= denominator == '0;
    end else begin
      busy      <= !done;
      step      <= step + 1'b1;
      remainder <= remainder_next;
      divisor   <= divisor >> STEP_BITS;
      bits      <= bits_next;
    end
  end

endmodule
