// ======================================================================
// slice_ctrl.sv : slot sequencer, SRAM schedule, masking and marks
// ======================================================================

module slice_ctrl
  import bdu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Broadcast in
  input  logic [SLICES-1:0]             bc_in_valid,
  input  logic [63:0]                   bc_in_pair,
  input  logic [LOCAL_BITS-1:0]         bc_in_beam,
  input  logic [SAMPLE_BITS-1:0]        bc_in_sample,
  input  logic                          bc_in_first,
  input  logic                          bc_in_end,
  input  logic                          bc_in_monitor,
  input  logic                          bc_in_permit,

  // Configuration in
  input  logic [SAMPLE_BITS-1:0]        cfg_in_gate_start,
  input  logic [SAMPLE_BITS-1:0]        cfg_in_gate_end,
  input  logic [7:0]                    cfg_in_threshold,

  // Broadcast out
  output logic [SLICES-1:0]             bc_out_valid,
  output logic [63:0]                   bc_out_pair,
  output logic [LOCAL_BITS-1:0]         bc_out_beam,
  output logic [SAMPLE_BITS-1:0]        bc_out_sample,
  output logic                          bc_out_first,
  output logic                          bc_out_end,
  output logic                          bc_out_monitor,
  output logic                          bc_out_permit,

  // Configuration out
  output logic [SAMPLE_BITS-1:0]        cfg_out_gate_start,
  output logic [SAMPLE_BITS-1:0]        cfg_out_gate_end,
  output logic [7:0]                    cfg_out_threshold,

  // Window schedule
  output logic                          win_enable,
  output logic [1:0]                    win_write,
  output logic [LOCAL_BITS+2:0]         win_addr,
  output logic [63:0]                   win_pair,
  output logic                          win_load,
  output logic [1:0]                    win_keep,
  output logic [1:0]                    win_take,

  // Position tags
  output logic                          tag1_valid,
  output logic [LAG_BITS-1:0]           tag1_pos,
  output logic                          tag1_new,
  output logic                          tag2_valid,
  output logic                          tag2_start,
  output logic                          tag2_new,
  output logic                          tag3_valid,
  output logic [LAG_BITS-1:0]           tag3_pos,
  output logic                          tag4_valid,
  output logic [LAG_BITS-1:0]           tag4_pos,
  output logic                          tag4_new,
  output logic                          tag5_valid,
  output logic [LAG_BITS-1:0]           tag5_pos,
  output logic                          tag5_first,
  output logic                          tag6_valid,
  output logic [LAG_BITS-1:0]           tag6_pos,

  // Slot fields
  output logic [LOCAL_BITS-1:0]         read_beam,
  output logic [LOCAL_BITS-1:0]         slot_beam,
  output logic [SAMPLE_BITS-1:0]        slot_sample,
  output logic                          slot_monitor,

  // Marks
  output logic                          mark_first,
  output logic [SAMPLE_BITS-1:0]        mark_gate_start,
  output logic [SAMPLE_BITS-1:0]        mark_gate_end,
  output logic [7:0]                    mark_threshold,
  output logic                          mark_end,
  output logic                          mark_permit
);

  localparam int STAGES     = 6;
  localparam int MARK_DELAY = 6;

  // ----------------------------------------------------------------------
  // Feed-through
  // ----------------------------------------------------------------------

  assign bc_out_valid       = {1'b0, bc_in_valid[SLICES-1:1]};
  assign bc_out_pair        = bc_in_pair;
  assign bc_out_beam        = bc_in_beam;
  assign bc_out_sample      = bc_in_sample;
  assign bc_out_first       = bc_in_first;
  assign bc_out_end         = bc_in_end;
  assign bc_out_monitor     = bc_in_monitor;
  assign bc_out_permit      = bc_in_permit;
  assign cfg_out_gate_start = cfg_in_gate_start;
  assign cfg_out_gate_end   = cfg_in_gate_end;
  assign cfg_out_threshold  = cfg_in_threshold;

  // ----------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------

  logic                   start;
  logic                   input_clk;
  logic [63:0]            pair_q;
  logic [LOCAL_BITS-1:0]  beam_q;
  logic [SAMPLE_BITS-1:0] sample_q;
  logic                   monitor_q;

  assign start = bc_in_valid[0];

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q    <= '0;
      beam_q    <= '0;
      sample_q  <= '0;
      monitor_q <= 1'b0;
    end else begin
      pair_q    <= bc_in_pair;
      beam_q    <= bc_in_beam;
      sample_q  <= bc_in_sample;
      monitor_q <= bc_in_monitor;
    end
  end

  assign win_pair = pair_q;

  // ----------------------------------------------------------------------
  // Slot sequencer
  // ----------------------------------------------------------------------

  logic                busy;
  logic [LAG_BITS-1:0] age;
  logic                started;
  logic                even_edge;

  // Age counts the edges since the slot started, up to SLOT - 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      age  <= '0;
    end else if (start) begin
      busy <= 1'b1;
      age  <= '0;
    end else if (busy) begin
      age  <= age + 1'b1;
      busy <= (age != LAG_BITS'(SLOT - 1));
    end
  end

  // Set while the coming edge lies an even number of edges after the last
  // start, and before the first start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started   <= 1'b0;
      even_edge <= 1'b1;
    end else if (start) begin
      started   <= 1'b1;
      even_edge <= 1'b0;
    end else if (started) begin
      even_edge <= !even_edge;
    end
  end

  // Slot phase rule
  // Every check skips the first edge after its reset input rises, and an
  // edge before any reset, at which a gate-level clock can glitch from a
  // random start while the registers still hold random values.
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || !(start && busy && age != LAG_BITS'(SLOT - 1)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || !(start && !even_edge));

  // ----------------------------------------------------------------------
  // Window addresses and masks (position c in the cycle after edge S + c)
  // ----------------------------------------------------------------------

  logic       pos_valid;
  logic [3:0] offset;
  logic [3:0] new_index;
  logic       new_bank;
  logic       write_pos;
  logic       zero_new;
  logic       zero_old;
  logic [1:0] masked;

  assign pos_valid = busy && (int'(age) < LAGS);

  // The new-side pair of position c is n - offset, the old-side pair 8 older
  assign offset    = 4'(LAGS / 2 + lag_of(int'(age)));
  assign new_index = sample_q[3:0] - offset;
  assign new_bank  = new_index[3];
  assign write_pos = (age == LAG_BITS'(LAGS / 2));
  assign zero_new  = (sample_q < SAMPLE_BITS'(offset));
  assign zero_old  = (sample_q < SAMPLE_BITS'(offset) + SAMPLE_BITS'(WINDOW));
  assign masked    = new_bank ? {zero_new, zero_old} : {zero_old, zero_new};

  assign win_enable = pos_valid;
  assign win_addr   = {beam_q, new_index[2:0]};
  assign win_write  = {pos_valid && write_pos && new_bank,
                       pos_valid && write_pos && !new_bank};

  // ----------------------------------------------------------------------
  // Position tags
  // ----------------------------------------------------------------------

  logic [STAGES:0]               stage_valid;
  logic [STAGES:0][LAG_BITS-1:0] stage_pos;
  logic [2:0]                    stage_start;
  logic [5:0]                    stage_first;
  logic [4:0]                    stage_new;
  logic [2:0][1:0]               stage_keep;
  logic [2:0][1:0]               stage_take;

  // Stage k describes position c in the cycle after edge S + k + c
  assign stage_valid[0] = pos_valid;
  assign stage_pos[0]   = age;
  assign stage_start[0] = pos_valid && (age == '0);
  assign stage_first[0] = (sample_q == '0);
  assign stage_new[0]   = new_bank;
  assign stage_take[0]  = {write_pos && new_bank, write_pos && !new_bank};
  assign stage_keep[0]  = ~(masked | stage_take[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[STAGES:1] <= '0;
      stage_pos[STAGES:1]   <= '0;
      stage_start[2:1]      <= '0;
      stage_first[5:1]      <= '0;
      stage_new[4:1]        <= '0;
      stage_keep[2:1]       <= '0;
      stage_take[2:1]       <= '0;
    end else begin
      stage_valid[STAGES:1] <= stage_valid[STAGES-1:0];
      stage_pos[STAGES:1]   <= stage_pos[STAGES-1:0];
      stage_start[2:1]      <= stage_start[1:0];
      stage_first[5:1]      <= stage_first[4:0];
      stage_new[4:1]        <= stage_new[3:0];
      stage_keep[2:1]       <= stage_keep[1:0];
      stage_take[2:1]       <= stage_take[1:0];
    end
  end

  assign win_load   = stage_valid[1];
  assign win_keep   = stage_keep[2];
  assign win_take   = stage_take[2];

  assign tag1_valid = stage_valid[1];
  assign tag1_pos   = stage_pos[1];
  assign tag1_new   = stage_new[1];
  assign tag2_valid = stage_valid[2];
  assign tag2_start = stage_start[2];
  assign tag2_new   = stage_new[2];
  assign tag3_valid = stage_valid[3];
  assign tag3_pos   = stage_pos[3];
  assign tag4_valid = stage_valid[4];
  assign tag4_pos   = stage_pos[4];
  assign tag4_new   = stage_new[4];
  assign tag5_valid = stage_valid[5];
  assign tag5_pos   = stage_pos[5];
  assign tag5_first = stage_first[5];
  assign tag6_valid = stage_valid[6];
  assign tag6_pos   = stage_pos[6];

  // ----------------------------------------------------------------------
  // Slot fields
  // ----------------------------------------------------------------------

  // The input register is reloaded at S + 8 at the earliest, so the reads
  // (to S + 2 + K) and the writes and lag stream (to S + 5 + K) take copies.
  logic slot_take;

  assign slot_take = stage_valid[5] && (stage_pos[5] == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_beam <= '0;
    end else if (stage_start[2]) begin
      read_beam <= beam_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_beam    <= '0;
      slot_sample  <= '0;
      slot_monitor <= 1'b0;
    end else if (slot_take) begin
      slot_beam    <= beam_q;
      slot_sample  <= sample_q;
      slot_monitor <= monitor_q;
    end
  end

  // ----------------------------------------------------------------------
  // Marks
  // ----------------------------------------------------------------------

  logic [MARK_DELAY:0] first_marks;
  logic [MARK_DELAY:0] end_marks;
  logic [MARK_DELAY:0] permit_marks;
  logic                config_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_marks  <= '0;
      end_marks    <= '0;
      permit_marks <= '0;
    end else begin
      first_marks  <= {first_marks[MARK_DELAY-1:0], bc_in_first};
      end_marks    <= {end_marks[MARK_DELAY-1:0], bc_in_end};
      permit_marks <= {permit_marks[MARK_DELAY-1:0], bc_in_permit};
    end
  end

  assign mark_first  = first_marks[MARK_DELAY];
  assign mark_end    = end_marks[MARK_DELAY];
  assign mark_permit = permit_marks[MARK_DELAY];

  // The configuration of a first mark is held rather than delayed. The
  // framing holds keep two first marks more than MARK_DELAY cycles apart,
  // as asserted below.
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (bc_in_first),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_gate_start <= '0;
      mark_gate_end   <= '0;
      mark_threshold  <= '0;
    end else begin
      mark_gate_start <= cfg_in_gate_start;
      mark_gate_end   <= cfg_in_gate_end;
      mark_threshold  <= cfg_in_threshold;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || !(first_marks[0] && (|first_marks[MARK_DELAY:1])));

endmodule
