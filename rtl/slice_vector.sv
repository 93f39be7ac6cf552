// ======================================================================
// slice_vector.sv : pipelined CORDIC vectoring, one lag per cycle
// ======================================================================

module slice_vector
  import bdu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Lag stream
  input  logic                   lag_valid,
  input  logic [LAG_BITS-1:0]    lag_pos,
  input  logic [SUM_BITS-1:0]    lag_re,
  input  logic [SUM_BITS-1:0]    lag_im,
  input  logic [LOCAL_BITS-1:0]  lag_beam,
  input  logic [SAMPLE_BITS-1:0] lag_sample,

  // Vector stream
  output logic                   vec_valid,
  output logic [LAG_BITS-1:0]    vec_pos,
  output logic [SUM_BITS:0]      vec_magnitude,
  output logic [PHASE_BITS-1:0]  vec_phase,
  output logic [LOCAL_BITS-1:0]  vec_beam,
  output logic [SAMPLE_BITS-1:0] vec_sample
);

  // ====================================================================
  // Stage plan
  // ====================================================================

  // Stage 0 does the pre-rotation and iteration 0, stages 1 to 6 do two
  // iterations each and the last stage does iteration 13. The latency is
  // therefore exactly one slot (8 cycles), which slice_estimate relies on
  // to meet the power stream.
  localparam int STAGES = CORDIC_STEPS / 2 + 1;
  localparam int LAST   = STAGES - 1;
  localparam int W      = CORDIC_BITS;

  function automatic logic [PHASE_BITS-1:0] angle(input int step);
    case (step)
      0:       angle = 16'd8192;
      1:       angle = 16'd4836;
      2:       angle = 16'd2555;
      3:       angle = 16'd1297;
      4:       angle = 16'd651;
      5:       angle = 16'd326;
      6:       angle = 16'd163;
      7:       angle = 16'd81;
      8:       angle = 16'd41;
      9:       angle = 16'd20;
      10:      angle = 16'd10;
      11:      angle = 16'd5;
      12:      angle = 16'd3;
      default: angle = 16'd1;
    endcase
  endfunction

  // One vectoring iteration on x and y; the direction is !y[W-1]
  function automatic void rotate(
    input  int                  step,
    input  logic signed [W-1:0] x_in,
    input  logic signed [W-1:0] y_in,
    output logic signed [W-1:0] x_out,
    output logic signed [W-1:0] y_out
  );
    if (!y_in[W-1]) begin
      x_out = x_in + (y_in >>> step);
      y_out = y_in - (x_in >>> step);
    end else begin
      x_out = x_in - (y_in >>> step);
      y_out = y_in + (x_in >>> step);
    end
  endfunction

  // ====================================================================
  // Control pipe
  // ====================================================================

  logic [STAGES-1:0]   stage_valid;
  logic [LAG_BITS-1:0] stage_pos [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int s = 0; s < STAGES; s++) begin
        stage_pos[s] <= '0;
      end
    end else begin
      stage_valid  <= {stage_valid[STAGES-2:0], lag_valid};
      stage_pos[0] <= lag_pos;
      for (int s = 1; s < STAGES; s++) begin
        stage_pos[s] <= stage_pos[s-1];
      end
    end
  end

  // ====================================================================
  // Data stages
  // ====================================================================

  // The phase is not accumulated stage by stage. Each stage passes on the
  // half-turn flag of the pre-rotation and the directions taken so far
  // (bit 0 the flag, bit i+1 the direction of iteration i), and the last
  // stage adds up z = 32768 * flag + sum of +-A[i] once, modulo 65536.
  localparam int TURN_BITS = CORDIC_STEPS + 1;

  // Every stage register is clocked only when a lag enters it
  logic signed [W-1:0]  x    [LAST];
  logic signed [W-1:0]  y    [LAST];
  logic [TURN_BITS-1:0] turn [LAST];
  logic [LAST:0]        stage_enable;

  assign stage_enable = {stage_valid[LAST-1:0], lag_valid};

  for (genvar s = 0; s < LAST; s++) begin : g_stage
    localparam int KEPT = 2 * s + 2;

    logic                stage_clk;
    logic signed [W-1:0] x_next;
    logic signed [W-1:0] y_next;
    logic [KEPT-1:0]     turn_next;
    logic signed [W-1:0] x_q;
    logic signed [W-1:0] y_q;
    logic [KEPT-1:0]     turn_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    if (s == 0) begin : g_first
      // Pre-rotation by a half turn for re < 0, then iteration 0. Folded,
      // the two give x = |re| + |im| and y = +-(|im| - |re|), with the sign
      // of y set by the direction of iteration 0. Each sum is written as a
      // flipped operand plus carry bits (|v| = (v ^ sign) + sign), so the
      // stage holds a single carry chain.
      logic                re_sign;
      logic                im_sign;
      logic signed [W-1:0] re_flip;
      logic signed [W-1:0] im_flip;
      logic signed [W-1:0] im_minus_re;
      logic signed [W-1:0] re_minus_im;
      logic                forward;

      assign re_sign = lag_re[SUM_BITS-1];
      assign im_sign = lag_im[SUM_BITS-1];
      assign re_flip = W'(signed'(lag_re)) ^ {W{re_sign}};
      assign im_flip = W'(signed'(lag_im)) ^ {W{im_sign}};

      // Direction of iteration 0: y >= 0 after the pre-rotation
      assign forward = re_sign ? (im_sign || lag_im == '0) : !im_sign;

      assign im_minus_re = im_flip + ~re_flip + W'(im_sign) + W'(!re_sign);
      assign re_minus_im = re_flip + ~im_flip + W'(re_sign) + W'(!im_sign);

      assign x_next    = re_flip + im_flip + W'(re_sign) + W'(im_sign);
      assign y_next    = forward ? im_minus_re : re_minus_im;
      assign turn_next = {forward, re_sign};
    end else begin : g_pair
      // Iterations 2s-1 and 2s
      logic signed [W-1:0] x_mid;
      logic signed [W-1:0] y_mid;

      always_comb begin
        rotate(2 * s - 1, x[s-1], y[s-1], x_mid, y_mid);
        rotate(2 * s, x_mid, y_mid, x_next, y_next);
      end

      assign turn_next = {!y_mid[W-1], !y[s-1][W-1], turn[s-1][KEPT-3:0]};
    end

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        x_q    <= '0;
        y_q    <= '0;
        turn_q <= '0;
      end else begin
        x_q    <= x_next;
        y_q    <= y_next;
        turn_q <= turn_next;
      end
    end

    assign x[s]    = x_q;
    assign y[s]    = y_q;
    assign turn[s] = TURN_BITS'(turn_q);
  end

  // Last stage: iteration 13, magnitude and phase
  // x never decreases from a non-negative start and stays below 2^33,
  // so the magnitude keeps the low 33 bits.
  logic                  last_clk;
  logic [TURN_BITS-1:0]  turn_last;
  logic [SUM_BITS:0]     magnitude_next;
  logic [PHASE_BITS-1:0] phase_next;
  logic [SUM_BITS:0]     magnitude;
  logic [PHASE_BITS-1:0] phase;

  clock_gate u_gate_last (
    .clk         (clk),
    .enable      (stage_enable[LAST]),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  assign turn_last = {!y[LAST-1][W-1], turn[LAST-1][TURN_BITS-2:0]};

  always_comb begin
    if (turn_last[TURN_BITS-1]) begin
      magnitude_next = (SUM_BITS + 1)'(x[LAST-1] + (y[LAST-1] >>> (CORDIC_STEPS - 1)));
    end else begin
      magnitude_next = (SUM_BITS + 1)'(x[LAST-1] - (y[LAST-1] >>> (CORDIC_STEPS - 1)));
    end
    phase_next = {turn_last[0], 15'd0};
    for (int i = 0; i < CORDIC_STEPS; i++) begin
      phase_next = phase_next + (turn_last[i+1] ? angle(i) : -angle(i));
    end
  end

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      phase     <= '0;
    end else begin
      magnitude <= magnitude_next;
      phase     <= phase_next;
    end
  end

  // ====================================================================
  // Slot fields
  // ====================================================================

  // The fields are taken at position 0 of the lag stream and moved to the
  // output register when position 0 leaves the pipe. Slots start at least
  // 8 cycles apart, so the input copy is still intact at that point.
  logic [LOCAL_BITS-1:0]  slot_beam;
  logic [SAMPLE_BITS-1:0] slot_sample;
  logic                   slot_take;
  logic                   slot_leave;

  assign slot_take  = lag_valid && lag_pos == '0;
  assign slot_leave = stage_valid[LAST-1] && stage_pos[LAST-1] == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_beam    <= '0;
      slot_sample  <= '0;
      vec_beam     <= '0;
      vec_sample   <= '0;
    end else begin
      if (slot_take) begin
        slot_beam    <= lag_beam;
        slot_sample  <= lag_sample;
      end
      if (slot_leave) begin
        vec_beam    <= slot_beam;
        vec_sample  <= slot_sample;
      end
    end
  end

  // ====================================================================
  // Outputs
  // ====================================================================

  assign vec_valid     = stage_valid[LAST];
  assign vec_pos       = stage_pos[LAST];
  assign vec_magnitude = magnitude;
  assign vec_phase     = phase;

  // ====================================================================
  // Checks
  // ====================================================================

  // Every check skips the first edge after its reset input rises, and an
  // edge before any reset, at which a gate-level clock can glitch from a
  // random start while the registers still hold random values.

  // Positions arrive in consecutive cycles; the slot register relies on it
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!(lag_valid && lag_pos != '0) || (stage_valid[0] && stage_pos[0] == lag_pos - 1'b1)));

endmodule
