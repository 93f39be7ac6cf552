// ======================================================================
// slice_detect.sv : crossing detector, state macro, end-of-ping walk
// ======================================================================

module slice_detect
  import bdu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Slot estimate
  input  logic                   est_valid,
  input  logic [LOCAL_BITS-1:0]  est_beam,
  input  logic [SAMPLE_BITS-1:0] est_sample,
  input  logic [15:0]            est_delay,
  input  logic [7:0]             est_coherence,

  // Marks
  input  logic                   mark_first,
  input  logic [SAMPLE_BITS-1:0] mark_gate_start,
  input  logic [SAMPLE_BITS-1:0] mark_gate_end,
  input  logic [7:0]             mark_threshold,
  input  logic                   mark_end,
  input  logic                   mark_permit,

  // Walk records, bits 63:28 of the detection record
  output logic                   rec_valid,
  input  logic                   rec_ready,
  output logic [35:0]            rec_data,
  output logic [LOCAL_BITS-1:0]  rec_beam
);

  // ====================================================================
  // Configuration
  // ====================================================================

  // The configuration of a new ping is held until the first slot of that
  // ping reaches the update, which is local beam 0 at sample 0 in every
  // slice. Slots of the old ping still in the pipe keep the old one.
  logic [SAMPLE_BITS-1:0] pending_gate_start;
  logic [SAMPLE_BITS-1:0] pending_gate_end;
  logic [7:0]             pending_threshold;
  logic [SAMPLE_BITS-1:0] active_gate_start;
  logic [SAMPLE_BITS-1:0] active_gate_end;
  logic [7:0]             active_threshold;
  logic [SAMPLE_BITS-1:0] gate_start;
  logic [SAMPLE_BITS-1:0] gate_end;
  logic [7:0]             threshold;
  logic                   update;
  logic                   switch_config;

  assign switch_config = update && est_sample == '0 && est_beam == '0;
  assign gate_start    = switch_config ? pending_gate_start : active_gate_start;
  assign gate_end      = switch_config ? pending_gate_end   : active_gate_end;
  assign threshold     = switch_config ? pending_threshold  : active_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_gate_start <= '0;
      pending_gate_end   <= '0;
      pending_threshold  <= '0;
      active_gate_start  <= '0;
      active_gate_end    <= '0;
      active_threshold   <= '0;
    end else begin
      if (mark_first) begin
        pending_gate_start <= mark_gate_start;
        pending_gate_end   <= mark_gate_end;
        pending_threshold  <= mark_threshold;
      end
      if (switch_config) begin
        active_gate_start <= pending_gate_start;
        active_gate_end   <= pending_gate_end;
        active_threshold  <= pending_threshold;
      end
    end
  end

  // ====================================================================
  // State macro
  // ====================================================================

  logic                  slot_read;
  logic                  slot_write;
  logic                  walk_read;
  logic                  mem_enable;
  logic [LOCAL_BITS-1:0] mem_addr;
  logic [63:0]           mem_wdata;
  logic [63:0]           mem_rdata;
  logic [LOCAL_BITS-1:0] write_beam;
  logic [LOCAL_BITS-1:0] walk_beam;

  localparam int BEAMS_PER_SLICE = 1 << LOCAL_BITS;

  // The first slot of a ping starts from zeros and needs no read, which
  // leaves that cycle to the walk of the ping that has just ended.
  assign slot_read  = est_valid && est_sample != '0;
  assign mem_enable = slot_read | slot_write | walk_read;

  always_comb begin
    if (slot_write) begin
      mem_addr = write_beam;
    end else if (slot_read) begin
      mem_addr = est_beam;
    end else begin
      mem_addr = walk_beam;
    end
  end

  sram_sp #(
    .WORDS (BEAMS_PER_SLICE),
    .BITS  (64)
  ) u_mem (
    .clk    (clk),
    .enable (mem_enable),
    .write  (slot_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .rdata  (mem_rdata)
  );

  // ====================================================================
  // Update
  // ====================================================================

  // State register
  logic        read_back;
  logic        state_clk;
  logic [63:0] state_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_back <= 1'b0;
      update    <= 1'b0;
    end else begin
      read_back <= est_valid;
      update    <= read_back;
    end
  end

  clock_gate u_gate_state (
    .clk         (clk),
    .enable      (read_back),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_word <= '0;
    end else begin
      state_word <= mem_rdata;
    end
  end

  // Fields, all zero in the first slot of a ping
  logic               fresh;
  logic signed [15:0] prev_d;
  logic               prev_valid;
  logic               found;
  logic [23:0]        pos;
  logic [11:0]        weight;
  logic [7:0]         qmax;
  logic [1:0]         count;

  assign fresh      = est_sample == '0;
  assign prev_d     = fresh ? '0   : state_word[15:0];
  assign prev_valid = fresh ? 1'b0 : state_word[16];
  assign found      = fresh ? 1'b0 : state_word[17];
  assign pos        = fresh ? '0   : state_word[41:18];
  assign weight     = fresh ? '0   : state_word[53:42];
  assign qmax       = fresh ? '0   : state_word[61:54];
  assign count      = fresh ? '0   : state_word[63:62];

  // Valid point and crossing
  logic signed [15:0] delay;
  logic [7:0]         coherence;
  logic               point;
  logic               crossing;
  logic               first_crossing;

  assign delay          = est_delay;
  assign coherence      = est_coherence;
  assign point          = gate_start <= est_sample && est_sample <= gate_end && coherence >= threshold;
  assign crossing       = point && prev_valid && (prev_d < 0) != (delay < 0);
  assign first_crossing = crossing && !found;

  // Divider operands
  logic [15:0] prev_magnitude;
  logic [15:0] delay_magnitude;
  logic [16:0] fraction_denominator;
  logic [12:0] weight_sum;

  assign prev_magnitude       = prev_d < 0 ? 16'(-prev_d) : 16'(prev_d);
  assign delay_magnitude      = delay < 0 ? 16'(-delay) : 16'(delay);
  assign fraction_denominator = 17'(prev_magnitude) + 17'(delay_magnitude);
  assign weight_sum           = 13'(weight) + 13'(coherence);

  // Slot fields and crossing, held from the update cycle
  logic                   hold_clk;
  logic [LOCAL_BITS-1:0]  hold_beam;
  logic [SAMPLE_BITS-1:0] hold_sample;
  logic                   hold_fresh;
  logic [15:0]            hold_delay;
  logic [7:0]             hold_coherence;
  logic                   hold_point;
  logic                   hold_found;
  logic [23:0]            hold_pos;
  logic [11:0]            hold_weight;
  logic [7:0]             hold_qmax;
  logic [1:0]             hold_count;
  logic                   hold_crossing;
  logic                   hold_first;

  clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_beam      <= '0;
      hold_sample    <= '0;
      hold_fresh     <= 1'b0;
      hold_delay     <= '0;
      hold_coherence <= '0;
      hold_point     <= 1'b0;
      hold_found     <= 1'b0;
      hold_pos       <= '0;
      hold_weight    <= '0;
      hold_qmax      <= '0;
      hold_count     <= '0;
      hold_crossing  <= 1'b0;
      hold_first     <= 1'b0;
    end else begin
      hold_beam      <= est_beam;
      hold_sample    <= est_sample;
      hold_fresh     <= fresh;
      hold_delay     <= delay;
      hold_coherence <= coherence;
      hold_point     <= point;
      hold_found     <= found;
      hold_pos       <= pos;
      hold_weight    <= weight;
      hold_qmax      <= qmax;
      hold_count     <= count;
      hold_crossing  <= crossing;
      hold_first     <= first_crossing;
    end
  end

  // New fields, one cycle after the update. The divider takes four more
  // cycles, so this stage adds nothing to the time from read to write.
  logic apply;
  logic apply_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= update;
    end
  end

  clock_gate u_gate_apply (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  logic [12:0] hold_weight_sum;
  logic [11:0] weight_next;
  logic [7:0]  qmax_next;
  logic [1:0]  count_next;

  assign hold_weight_sum = 13'(hold_weight) + 13'(hold_coherence);

  always_comb begin
    weight_next = hold_weight;
    qmax_next   = hold_qmax;
    count_next  = hold_count;
    if (hold_first) begin
      weight_next = 12'(hold_coherence);
      qmax_next   = hold_coherence;
      count_next  = 2'd1;
    end else if (hold_crossing) begin
      weight_next = hold_weight_sum > 13'd4095 ? 12'd4095 : hold_weight_sum[11:0];
      qmax_next   = hold_coherence > hold_qmax ? hold_coherence : hold_qmax;
      count_next  = hold_count == 2'd3 ? 2'd3 : hold_count + 2'd1;
    end
  end

  // x - pos = ((n - 1) << 8) + f - pos; pos counts as 0 for a first crossing
  logic [23:0]        pos_base;
  logic signed [24:0] pos_offset;

  assign pos_base   = hold_first ? '0 : hold_pos;
  assign pos_offset = signed'({1'b0, 16'(hold_sample - 1'b1), 8'b0}) - signed'({1'b0, pos_base});

  logic               new_found;
  logic [23:0]        new_pos;
  logic [11:0]        new_weight;
  logic [7:0]         new_qmax;
  logic [1:0]         new_count;
  logic signed [24:0] new_offset;

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_found  <= 1'b0;
      new_pos    <= '0;
      new_weight <= '0;
      new_qmax   <= '0;
      new_count  <= '0;
      new_offset <= '0;
    end else begin
      new_found  <= hold_found || hold_crossing;
      new_pos    <= pos_base;
      new_weight <= weight_next;
      new_qmax   <= qmax_next;
      new_count  <= count_next;
      new_offset <= pos_offset;
    end
  end

  // f = Q8(256 |prev_d|, |prev_d| + |D|) and g = Q8(256 q, weight + q)
  logic       fraction_done;
  logic [7:0] fraction;
  logic       gain_done;
  logic [7:0] gain;

  divide_q8 #(
    .NUM_BITS  (24),
    .DEN_BITS  (17),
    .STEP_BITS (2)
  ) u_fraction (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (update),
    .numerator   ({prev_magnitude, 8'b0}),
    .denominator (fraction_denominator),
    .done        (fraction_done),
    .quotient    (fraction)
  );

  divide_q8 #(
    .NUM_BITS  (16),
    .DEN_BITS  (13),
    .STEP_BITS (2)
  ) u_gain (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (update),
    .numerator   ({coherence, 8'b0}),
    .denominator (weight_sum),
    .done        (gain_done),
    .quotient    (gain)
  );

  // Position refinement: pos + (((x - pos) * g) >>> 8)
  logic               step_valid;
  logic               diff_valid;
  logic               product_valid;
  logic               step_clk;
  logic               diff_clk;
  logic               product_clk;
  logic [7:0]         step_fraction;
  logic [7:0]         step_gain;
  logic signed [24:0] diff;
  logic [7:0]         diff_gain;
  logic signed [33:0] product;
  logic [23:0]        pos_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid    <= 1'b0;
      diff_valid    <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      step_valid    <= fraction_done;
      diff_valid    <= step_valid;
      product_valid <= diff_valid;
    end
  end

  clock_gate u_gate_step (
    .clk         (clk),
    .enable      (fraction_done),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_gate_diff (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (diff_clk)
  );

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (diff_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_fraction <= '0;
      step_gain     <= '0;
    end else begin
      step_fraction <= fraction;
      step_gain     <= gain;
    end
  end

  always_ff @(posedge diff_clk or negedge rst_n) begin
    if (!rst_n) begin
      diff      <= '0;
      diff_gain <= '0;
    end else begin
      diff      <= new_offset + 25'(step_fraction);
      diff_gain <= step_gain;
    end
  end

  assign product = diff * signed'({1'b0, diff_gain});

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_step <= '0;
    end else if (!hold_crossing) begin
      pos_step <= '0;
    end else if (hold_first) begin
      pos_step <= 24'(diff);
    end else begin
      pos_step <= 24'(product >>> 8);
    end
  end

  // State write
  // The write of a slot comes 9 cycles after its read (est_valid). Slots
  // are an even number of cycles apart, so a slot write never meets a
  // slot read.
  logic [23:0] pos_next;

  assign slot_write = product_valid;
  assign write_beam = hold_beam;
  assign pos_next   = new_pos + pos_step;
  assign mem_wdata  = {new_count, new_qmax, new_weight, pos_next, new_found, hold_point, hold_delay};

  // ====================================================================
  // End-of-ping walk
  // ====================================================================

  logic                end_event;
  logic [7:0]          owed;
  logic                walk_active;
  logic                walk_parity;
  logic                walk_all_dropped;
  logic                walk_pending;
  logic [LOCAL_BITS:0] front_pending;
  logic [LOCAL_BITS:0] front_active;
  logic                fresh_write;
  logic [LOCAL_BITS:0] fresh_front;
  logic                owed_now;
  logic                walk_start;
  logic                walk_issue;
  logic                walk_drop;
  logic                walk_step;

  // A slot whose position 0 is on the lag stream in cycle t reaches
  // est_valid at t + 26 + K (8 cycles in the CORDIC, 18 + K in the
  // estimate) and asks for its write at t + 35 + K. The hub's end comes a
  // cycle after the last pair's and is delayed by 34 + K, so the end of a
  // ping is seen in the cycle of its last write request.
  localparam int END_DELAY = 34 + LAGS;

  logic [END_DELAY-1:0] end_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_line <= '0;
    end else begin
      end_line <= {end_line[END_DELAY-2:0], mark_end};
    end
  end

  assign end_event = end_line[END_DELAY-1];

  // The first slot of the next ping overwrites beams in rising order, so
  // the overwritten beams are always those below a front. front_pending
  // counts them since the last end of ping, front_active for the walk.
  // A lost ping brings no end, and the first slot of the ping after it
  // starts again at beam 0, so neither front is ever lowered by a write.
  assign fresh_write = slot_write && hold_fresh;
  assign fresh_front = {1'b0, hold_beam} + 1'b1;

  // A walk starts on a free permit; a cycle with a slot write is skipped so
  // that the front taken over is complete.
  assign owed_now   = owed != '0 || end_event;
  assign walk_start = !walk_active && owed_now && mark_permit == walk_parity && !slot_write;
  assign walk_issue = walk_active && !rec_valid && !walk_pending;
  assign walk_drop  = walk_issue && (walk_all_dropped || {1'b0, walk_beam} < front_active);
  assign walk_read  = walk_issue && !walk_drop && !slot_read && !slot_write;
  assign walk_step  = walk_drop || walk_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed             <= '0;
      walk_active      <= 1'b0;
      walk_parity      <= 1'b0;
      walk_all_dropped <= 1'b0;
      walk_beam        <= '0;
      walk_pending     <= 1'b0;
      front_pending    <= '0;
      front_active     <= '0;
    end else begin
      // Owed pings
      if (end_event && !walk_start) begin
        owed <= owed + 8'd1;
      end else if (walk_start && !end_event) begin
        owed <= owed - 8'd1;
      end

      if (end_event) begin
        front_pending <= '0;
      end else if (fresh_write && fresh_front > front_pending) begin
        front_pending <= fresh_front;
      end

      if (walk_start) begin
        front_active <= end_event ? '0 : front_pending;
      end else if (fresh_write && fresh_front > front_active) begin
        front_active <= fresh_front;
      end

      if (walk_start) begin
        walk_active      <= 1'b1;
        walk_all_dropped <= owed > 8'd1 || (owed != '0 && end_event);
        walk_beam        <= '0;
      end else if (walk_step) begin
        walk_beam <= walk_beam + 1'b1;
        if (walk_beam == LOCAL_BITS'(BEAMS_PER_SLICE - 1)) begin
          walk_active <= 1'b0;
          walk_parity <= !walk_parity;
        end
      end

      walk_pending <= walk_read;
    end
  end

  // Record register
  logic        record_clk;
  logic        rec_dropped;
  logic        rec_found;
  logic [23:0] rec_pos;
  logic [7:0]  rec_qmax;
  logic [1:0]  rec_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid   <= 1'b0;
      rec_dropped <= 1'b0;
      rec_beam    <= '0;
    end else begin
      if (walk_drop || walk_pending) begin
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
      if (walk_step) begin
        rec_dropped <= walk_drop;
        rec_beam    <= walk_beam;
      end
    end
  end

  clock_gate u_gate_record (
    .clk         (clk),
    .enable      (walk_pending),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_found <= 1'b0;
      rec_pos   <= '0;
      rec_qmax  <= '0;
      rec_count <= '0;
    end else begin
      rec_found <= mem_rdata[17];
      rec_pos   <= mem_rdata[41:18];
      rec_qmax  <= mem_rdata[61:54];
      rec_count <= mem_rdata[63:62];
    end
  end

  // A dropped record carries no payload; pos is 0 when not found
  assign rec_data = {
    (rec_found && !rec_dropped) ? rec_pos : 24'd0,
    rec_dropped ? 8'd0 : rec_qmax,
    rec_found && !rec_dropped,
    rec_dropped,
    rec_dropped ? 2'd0 : rec_count
  };

  // ====================================================================
  // Checks
  // ====================================================================

  // Every check skips the first edge after its reset input rises, and an
  // edge before any reset, at which a gate-level clock can glitch from a
  // random start while the registers still hold random values.

  // One access to the state macro per cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!(slot_read && slot_write) && !(walk_read && (slot_read || slot_write))));

  // A beam comes back only after its previous slot has written the
  // state (once per sample), except in the first slot of a ping,
  // which reads nothing
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!(est_valid && diff_valid && est_beam == hold_beam) || est_sample == '0));

  // The update units of a slot run in lockstep
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (fraction_done == gain_done));

  // A record is only replaced after it was taken
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!(rec_valid && !rec_ready) || (!walk_drop && !walk_pending)));

  // The hub passes on no end beyond the 255th owed ping, and each of its
  // walk permits reaches the slice before the end of a later ping does
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || !(end_event && !walk_start && owed == 8'd255));

endmodule
