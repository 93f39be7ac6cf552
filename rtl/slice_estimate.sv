// ======================================================================
// slice_estimate.sv : peak lag, interpolation, coherence and delay
// ======================================================================

module slice_estimate
  import bdu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Vector stream
  input  logic                            vec_valid,
  input  logic [LAG_BITS-1:0]             vec_pos,
  input  logic [SUM_BITS:0]               vec_magnitude,
  input  logic [5:0]                      vec_coarse_phase,
  input  logic [LOCAL_BITS-1:0]           vec_beam,
  input  logic [SAMPLE_BITS-1:0]          vec_sample,

  // Power stream
  input  logic                            pow_valid,
  input  logic [POWER_BITS-1:0]           pow_pp,
  input  logic [LAGS-1:0][POWER_BITS-1:0] pow_ps,

  // Slot estimate
  output logic                            est_valid,
  output logic [LOCAL_BITS-1:0]           est_beam,
  output logic [SAMPLE_BITS-1:0]          est_sample,
  output logic [15:0]                     est_delay,
  output logic [7:0]                      est_coherence
);

  // Only phase bits 15:10 come in (vec_coarse_phase), as D uses ph >>> 10
  localparam int HALF     = LAGS / 2;
  localparam int MAG_BITS = SUM_BITS + 1;
  localparam int GAIN     = 19899;

  // ====================================================================
  // Power capture
  // ====================================================================

  // The power stream comes with position K-1 of the lag stream, 9 - K cycles
  // before position 0 leaves the CORDIC, and is held for the whole slot.
  logic                            power_clk;
  logic [POWER_BITS-1:0]           power_pp;
  logic [LAGS-1:0][POWER_BITS-1:0] power_ps;

  clock_gate u_gate_power (
    .clk         (clk),
    .enable      (pow_valid),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_pp <= '0;
      power_ps <= '0;
    end else begin
      power_pp <= pow_pp;
      power_ps <= pow_ps;
    end
  end

  // ====================================================================
  // Peak search
  // ====================================================================

  // Lags arrive in position order 0, 1, .. K/2-1, -K/2, .. -1. The
  // neighbours of a new peak are the previous lag and the next one, except
  // at the ends of the lag range (0) and across the wrap from -1 to 0.
  logic                   first_lag;
  logic                   last_lag;
  logic                   wins;
  logic [MAG_BITS-1:0]    best_magnitude;
  logic [LAG_BITS-1:0]    best_pos;
  logic [5:0]             best_phase;
  logic [POWER_BITS-1:0]  best_ps;
  logic [MAG_BITS-1:0]    minus_magnitude;
  logic [MAG_BITS-1:0]    plus_magnitude;
  logic                   plus_pending;
  logic [MAG_BITS-1:0]    previous_magnitude;
  logic [MAG_BITS-1:0]    first_magnitude;
  logic [POWER_BITS-1:0]  peak_pp;
  logic [LOCAL_BITS-1:0]  peak_beam;
  logic [SAMPLE_BITS-1:0] peak_sample;
  logic                   peak_done;

  assign first_lag = vec_valid && vec_pos == '0;
  assign last_lag  = vec_valid && vec_pos == LAG_BITS'(LAGS - 1);

  // Equal magnitudes: the lowest lag wins, which is a negative lag over a
  // non-negative one since each half arrives in rising lag order.
  assign wins = first_lag
             || vec_magnitude > best_magnitude
             || (vec_magnitude == best_magnitude && vec_pos >= LAG_BITS'(HALF) && best_pos < LAG_BITS'(HALF));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_magnitude  <= '0;
      best_pos        <= '0;
      best_phase      <= '0;
      best_ps         <= '0;
      minus_magnitude <= '0;
      plus_magnitude  <= '0;
      plus_pending    <= 1'b0;
      first_magnitude <= '0;
    end else if (vec_valid) begin
      if (first_lag) begin
        first_magnitude <= vec_magnitude;
      end
      if (wins) begin
        best_magnitude <= vec_magnitude;
        best_pos       <= vec_pos;
        best_phase     <= vec_coarse_phase;
        best_ps        <= power_ps[vec_pos];
        if (vec_pos == LAG_BITS'(HALF)) begin
          minus_magnitude <= '0;
        end else begin
          minus_magnitude <= previous_magnitude;
        end
        if (vec_pos == LAG_BITS'(HALF - 1)) begin
          plus_magnitude <= '0;
        end else if (last_lag) begin
          plus_magnitude <= first_magnitude;
        end
        plus_pending <= vec_pos != LAG_BITS'(HALF - 1) && !last_lag;
      end else begin
        if (plus_pending) begin
          plus_magnitude <= vec_magnitude;
        end
        if (last_lag && best_pos == '0) begin
          minus_magnitude <= vec_magnitude;
        end
        plus_pending <= 1'b0;
      end
    end
  end

  // The vector output holds between slots, so this copy needs no enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_magnitude <= '0;
    end else begin
      previous_magnitude <= vec_magnitude;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_pp     <= '0;
      peak_beam   <= '0;
      peak_sample <= '0;
      peak_done   <= 1'b0;
    end else begin
      peak_done <= last_lag;
      if (last_lag) begin
        peak_pp     <= power_pp;
        peak_beam   <= vec_beam;
        peak_sample <= vec_sample;
      end
    end
  end

  // ====================================================================
  // Roots and interpolation
  // ====================================================================

  // The peak registers are valid in the peak_done cycle only, since the
  // next slot may follow at once; everything needed later is taken here.
  logic signed [MAG_BITS:0] neighbour_difference;
  logic                     interpolation_down;
  logic [MAG_BITS-1:0]      interpolation_span;
  logic [MAG_BITS+6:0]      interpolation_numerator;
  logic [MAG_BITS:0]        interpolation_denominator;

  logic        root_done;
  logic [15:0] root_pp;
  logic [15:0] root_ps;
  logic [7:0]  interpolation;

  assign neighbour_difference      = signed'({1'b0, plus_magnitude}) - signed'({1'b0, minus_magnitude});
  assign interpolation_down        = neighbour_difference < 0;
  assign interpolation_span        = interpolation_down ? MAG_BITS'(-neighbour_difference) : MAG_BITS'(neighbour_difference);
  assign interpolation_numerator   = {interpolation_span, 7'b0};
  assign interpolation_denominator = {best_magnitude, 1'b0} - (MAG_BITS + 1)'(minus_magnitude) - (MAG_BITS + 1)'(plus_magnitude);

  isqrt32 u_root_pp (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (peak_done),
    .radicand (peak_pp),
    .done     (root_done),
    .root     (root_pp)
  );

  // Started with u_root_pp, so it finishes in the same cycle
  logic root_ps_done;

  isqrt32 u_root_ps (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (peak_done),
    .radicand (best_ps),
    .done     (root_ps_done),
    .root     (root_ps)
  );

  logic interpolation_done;

  divide_q8 #(
    .NUM_BITS  (MAG_BITS + 7),
    .DEN_BITS  (MAG_BITS + 1),
    .STEP_BITS (1)
  ) u_interpolation (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (peak_done),
    .numerator   (interpolation_numerator),
    .denominator (interpolation_denominator),
    .done        (interpolation_done),
    .quotient    (interpolation)
  );

  // Slot fields for the root step
  logic                   root_clk;
  logic [LOCAL_BITS-1:0]  root_beam;
  logic [SAMPLE_BITS-1:0] root_sample;
  logic [LAG_BITS-1:0]    root_lag_pos;
  logic [5:0]             root_phase;
  logic                   root_down;
  logic [SUM_BITS-1:0]    root_magnitude;

  clock_gate u_gate_root (
    .clk         (clk),
    .enable      (peak_done),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // mc = (m0 * 19899) >> 15 stays below 2^32 for m0 up to 2^32
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_beam      <= '0;
      root_sample    <= '0;
      root_lag_pos   <= '0;
      root_phase     <= '0;
      root_down      <= 1'b0;
      root_magnitude <= '0;
    end else begin
      root_beam      <= peak_beam;
      root_sample    <= peak_sample;
      root_lag_pos   <= best_pos;
      root_phase     <= best_phase;
      root_down      <= interpolation_down;
      root_magnitude <= SUM_BITS'(((MAG_BITS + 15)'(best_magnitude) * (MAG_BITS + 15)'(GAIN)) >> 15);
    end
  end

  // ====================================================================
  // Capture step
  // ====================================================================

  logic                   capture_clk;
  logic                   capture_valid;
  logic [15:0]            capture_root_pp;
  logic [15:0]            capture_root_ps;
  logic [7:0]             capture_interpolation;
  logic                   capture_down;
  logic [LAG_BITS-1:0]    capture_lag_pos;
  logic [5:0]             capture_phase;
  logic [LOCAL_BITS-1:0]  capture_beam;
  logic [SAMPLE_BITS-1:0] capture_sample;
  logic [SUM_BITS-1:0]    capture_magnitude;

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (root_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= root_done;
    end
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_root_pp       <= '0;
      capture_root_ps       <= '0;
      capture_interpolation <= '0;
      capture_down          <= 1'b0;
      capture_lag_pos       <= '0;
      capture_phase         <= '0;
      capture_beam          <= '0;
      capture_sample        <= '0;
      capture_magnitude     <= '0;
    end else begin
      capture_root_pp       <= root_pp;
      capture_root_ps       <= root_ps;
      capture_interpolation <= interpolation;
      capture_down          <= root_down;
      capture_lag_pos       <= root_lag_pos;
      capture_phase         <= root_phase;
      capture_beam          <= root_beam;
      capture_sample        <= root_sample;
      capture_magnitude     <= root_magnitude;
    end
  end

  // ====================================================================
  // Coherence and delay
  // ====================================================================

  // q = Q8(510 * mc, isqrt(Pp) * isqrt(Ps[lp])); a zero power gives a zero
  // denominator and so q = 0.
  logic [SUM_BITS+8:0] coherence_numerator;
  logic [31:0]         coherence_denominator;
  logic signed [15:0]  lag_value;
  logic signed [15:0]  interpolation_value;
  logic signed [15:0]  delay;
  logic                coherence_done;
  logic [7:0]          coherence;

  assign coherence_numerator   = {capture_magnitude, 9'b0} - (SUM_BITS + 9)'({capture_magnitude, 1'b0});
  assign coherence_denominator = capture_root_pp * capture_root_ps;

  assign lag_value = (capture_lag_pos < LAG_BITS'(HALF))
                      ? 16'(capture_lag_pos) << 8
                      : (16'(capture_lag_pos) - 16'(LAGS)) << 8;
  assign interpolation_value = capture_down ? -signed'(16'(capture_interpolation)) : signed'(16'(capture_interpolation));
  assign delay               = lag_value + interpolation_value + 16'(signed'(capture_phase));

  divide_q8 #(
    .NUM_BITS  (SUM_BITS + 9),
    .DEN_BITS  (32),
    .STEP_BITS (1)
  ) u_coherence (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (capture_valid),
    .numerator   (coherence_numerator),
    .denominator (coherence_denominator),
    .done        (coherence_done),
    .quotient    (coherence)
  );

  // Slot fields for the coherence step
  logic                   hold_clk;
  logic [LOCAL_BITS-1:0]  hold_beam;
  logic [SAMPLE_BITS-1:0] hold_sample;
  logic [15:0]            hold_delay;

  clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_beam   <= '0;
      hold_sample <= '0;
      hold_delay  <= '0;
    end else begin
      hold_beam   <= capture_beam;
      hold_sample <= capture_sample;
      hold_delay  <= delay;
    end
  end

  // ====================================================================
  // Output
  // ====================================================================

  // The estimate leaves 18 + K cycles after position 0 of its slot came in;
  // the end-of-ping delay in slice_detect counts on this.
  logic result_clk;

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (coherence_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= coherence_done;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_beam      <= '0;
      est_sample    <= '0;
      est_delay     <= '0;
      est_coherence <= '0;
    end else begin
      est_beam      <= hold_beam;
      est_sample    <= hold_sample;
      est_delay     <= hold_delay;
      est_coherence <= coherence;
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

  // Every check skips the first edge after its reset input rises, and an
  // edge before any reset, at which a gate-level clock can glitch from a
  // random start while the registers still hold random values.

  // The three units of the root step run in lockstep
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (root_done == root_ps_done && root_done == interpolation_done));

endmodule
