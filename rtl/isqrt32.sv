// ======================================================================
// isqrt32.sv : iterative integer square root, two bits per cycle
// ======================================================================

module isqrt32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] radicand,
  output logic        done,
  output logic [15:0] root
);

  // floor(sqrt(x)) digit by digit. The radicand is loaded at the start
  // edge and each following edge takes two root bits, so the root is
  // valid in the cycle flagged by done, 8 cycles after start. A new start
  // may fall in that cycle.
  logic        unit_clk;
  logic        busy;
  logic [2:0]  step;
  logic [31:0] pending;
  logic [16:0] remainder;
  logic [15:0] partial;

  // Working registers run only while busy
  clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ====================================================================
  // Digit steps
  // ====================================================================

  // The remainder never exceeds twice the partial root, so it fits 17
  // bits and a trial subtraction needs 19.
  logic [16:0] remainder_next;
  logic [15:0] partial_next;

  always_comb begin
    logic [18:0] accumulated;
    logic [18:0] trial;

    remainder_next = remainder;
    partial_next   = partial;
    for (int j = 0; j < 2; j++) begin
      accumulated = {remainder_next, pending[31 - 2 * j -: 2]};
      trial       = {1'b0, partial_next, 2'b01};
      if (accumulated >= trial) begin
        remainder_next = 17'(accumulated - trial);
        partial_next   = {partial_next[14:0], 1'b1};
      end else begin
        remainder_next = accumulated[16:0];
        partial_next   = {partial_next[14:0], 1'b0};
      end
    end
  end

  assign done = busy && step == 3'd7;
  assign root = partial_next;

  // ====================================================================
  // Registers
  // ====================================================================

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      step      <= '0;
      pending   <= '0;
      remainder <= '0;
      partial   <= '0;
    end else if (start) begin
      busy      <= 1'b1;
      step      <= '0;
      pending   <= radicand;
      remainder <= '0;
      partial   <= '0;
    end else begin
      busy      <= !done;
      step      <= step + 1'b1;
      pending   <= {pending[27:0], 4'b0};
      remainder <= remainder_next;
      partial   <= partial_next;
    end
  end

endmodule
