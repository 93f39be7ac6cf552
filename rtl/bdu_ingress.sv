// ======================================================================
// bdu_ingress.sv : beamformer stream framing and slice broadcast
// ======================================================================

module bdu_ingress
  import bdu_pkg::*;
#(
  parameter int COUNT_BITS = SAMPLE_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Beamformer stream
  input  logic                   bf_valid,
  output logic                   bf_ready,
  input  logic [63:0]            bf_data,
  input  logic                   bf_first,
  input  logic                   bf_last,

  // Staged configuration
  input  logic                   cfg_staged,
  input  logic                   staged_monitor,
  input  logic                   staged_calib,
  input  logic [7:0]             staged_beam,
  input  logic [SAMPLE_BITS-1:0] staged_gate_start,
  input  logic [SAMPLE_BITS-1:0] staged_gate_end,
  input  logic [7:0]             staged_threshold,

  // Broadcast to the slices
  output logic [SLICES-1:0]      bc_valid,
  output logic [63:0]            bc_pair,
  output logic [LOCAL_BITS-1:0]  bc_beam,
  output logic [SAMPLE_BITS-1:0] bc_sample,
  output logic                   bc_first,
  output logic                   bc_end,
  output logic                   bc_monitor,
  output logic                   end_calib,

  // Active configuration
  output logic [SAMPLE_BITS-1:0] cfg_gate_start,
  output logic [SAMPLE_BITS-1:0] cfg_gate_end,
  output logic [7:0]             cfg_threshold,

  output logic [15:0]            framing
);

  localparam logic [1:0]            ST_WAIT    = 2'd0;
  localparam logic [1:0]            ST_CLOSED  = 2'd1;
  localparam logic [1:0]            ST_OPEN    = 2'd2;
  localparam logic [COUNT_BITS-1:0] SAMPLE_MAX = '1;

  // ======================================================================
  // Framing of the accepted pair
  // ======================================================================

  logic [1:0]            state;
  logic                  phase;
  logic [7:0]            beam;
  logic [COUNT_BITS-1:0] sample;
  logic                  act_monitor;
  logic                  act_calib;
  logic [7:0]            act_beam;

  logic                  accept;
  logic                  is_open;
  logic                  opens;
  logic                  carries;
  logic                  used;
  logic                  restart;
  logic                  at_beam_end;
  logic                  at_limit;
  logic                  closes;
  logic                  early_last;
  logic                  bad_close;
  logic [1:0]            errors;
  logic [7:0]            pair_beam;
  logic [COUNT_BITS-1:0] pair_sample;
  logic                  pair_monitor;
  logic                  pair_calib;
  logic [3:0]            hold;

  assign accept  = bf_valid & bf_ready;
  assign is_open = (state == ST_OPEN);
  assign opens   = accept & bf_first & (state != ST_WAIT);
  assign carries = accept & ~bf_first & is_open;
  assign used    = opens | carries;
  assign restart = opens & is_open;

  // A pair with bf_first takes beam 0 of sample 0
  assign pair_beam   = bf_first ? 8'd0 : beam;
  assign pair_sample = bf_first ? '0 : sample;

  assign at_beam_end = ~bf_first & (beam == 8'd255);
  assign at_limit    = at_beam_end & (sample == SAMPLE_MAX) & ~bf_last;
  assign early_last  = bf_last & ~at_beam_end;
  assign closes      = bf_last | at_limit;
  assign bad_close   = used & (early_last | at_limit);
  assign errors      = 2'(restart) + 2'(bad_close);

  assign pair_monitor = bf_first ? (staged_monitor & (staged_beam == 8'd0))
                                 : (act_monitor & (act_beam == beam));
  assign pair_calib   = bf_first ? staged_calib : act_calib;

  // Ready holds keep two slots of one slice at least a slot apart. A
  // restart accepted in an odd cycle sends its late pair 7 cycles after
  // acceptance, so the restart hold is 7 cycles whatever the phase.
  always_comb begin
    if (!used) begin
      hold = 4'd1;
    end else if (bf_first && bf_last) begin
      hold = 4'd13;
    end else if (restart) begin
      hold = 4'd7;
    end else if (early_last) begin
      hold = 4'd7;
    end else begin
      hold = 4'd1;
    end
  end

  // ======================================================================
  // State, counters and ready
  // ======================================================================

  logic [3:0]  stall;
  logic [1:0]  new_errors;
  logic [16:0] framing_sum;

  // The errors of a pair are counted one cycle after its acceptance, so the
  // framing decode and the saturating add do not share one cycle.
  assign framing_sum = 17'(framing) + 17'(new_errors);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= ST_WAIT;
      phase    <= 1'b0;
      beam     <= 8'd0;
      sample   <= '0;
      bf_ready <= 1'b0;
      stall    <= 4'd0;
      new_errors <= 2'd0;
      framing  <= 16'd0;
    end else begin
      phase <= ~phase;
      new_errors <= errors;

      if ((state == ST_WAIT) && cfg_staged) begin
        state <= ST_CLOSED;
      end

      if (used) begin
        state <= closes ? ST_CLOSED : ST_OPEN;
        beam  <= pair_beam + 8'd1;
        if (pair_beam == 8'd255) begin
          sample <= pair_sample + 1'b1;
        end else begin
          sample <= pair_sample;
        end
      end

      if (accept) begin
        bf_ready <= 1'b0;
        stall    <= hold - 4'd1;
      end else if (stall != 4'd0) begin
        stall <= stall - 4'd1;
      end else begin
        bf_ready <= 1'b1;
      end

      framing <= framing_sum[16] ? 16'hFFFF : framing_sum[15:0];
    end
  end

  // ======================================================================
  // Capture register and active configuration
  // ======================================================================

  logic                  cap_first;
  logic                  cap_end;
  logic                  cap_monitor;
  logic                  cap_calib;
  logic [7:0]            cap_beam;
  logic [COUNT_BITS-1:0] cap_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_pair        <= 64'd0;
      cap_beam       <= 8'd0;
      cap_sample     <= '0;
      cap_first      <= 1'b0;
      cap_end        <= 1'b0;
      cap_monitor    <= 1'b0;
      cap_calib      <= 1'b0;
      act_monitor    <= 1'b0;
      act_calib      <= 1'b0;
      act_beam       <= 8'd0;
      cfg_gate_start <= 16'h0000;
      cfg_gate_end   <= 16'hFFFF;
      cfg_threshold  <= 8'd0;
    end else begin
      if (used) begin
        bc_pair     <= bf_data;
        cap_beam    <= pair_beam;
        cap_sample  <= pair_sample;
        cap_first   <= bf_first;
        cap_end     <= closes;
        cap_monitor <= pair_monitor;
        cap_calib   <= pair_calib;
      end

      // The staged configuration becomes active with each ping
      if (opens) begin
        act_monitor    <= staged_monitor;
        act_calib      <= staged_calib;
        act_beam       <= staged_beam;
        cfg_gate_start <= staged_gate_start;
        cfg_gate_end   <= staged_gate_end;
        cfg_threshold  <= staged_threshold;
      end
    end
  end

  assign bc_beam   = cap_beam[7:2];
  assign bc_sample = SAMPLE_BITS'(cap_sample);

  // ======================================================================
  // Broadcast
  // ======================================================================

  // Broadcasts leave only in odd cycles of the phase bit. A pair accepted
  // in an even cycle leaves in the next one; any other pair is held, a
  // restart pair for six more cycles. The old ping's end then leaves
  // alone where the restart pair would have gone.
  logic       held;
  logic [2:0] late;
  logic       lone;
  logic       lone_calib;
  logic       send_now;
  logic       send_held;
  logic       send_lone;

  assign send_now  = ~phase & used & ~restart;
  assign send_held = ~phase & held & (late == 3'd0);
  assign send_lone = ~phase & (restart | lone);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= 1'b0;
      late       <= 3'd0;
      lone       <= 1'b0;
      lone_calib <= 1'b0;
      bc_valid   <= '0;
      bc_first   <= 1'b0;
      bc_end     <= 1'b0;
      bc_monitor <= 1'b0;
      end_calib  <= 1'b0;
    end else begin
      if (late != 3'd0) begin
        late <= late - 3'd1;
      end

      if (used && (phase || restart)) begin
        held <= 1'b1;
        late <= restart ? 3'd5 : 3'd0;
      end else if (send_held) begin
        held <= 1'b0;
      end

      if (restart && phase) begin
        lone       <= 1'b1;
        lone_calib <= act_calib;
      end else if (send_lone) begin
        lone <= 1'b0;
      end

      if (send_now) begin
        bc_valid   <= SLICES'(1) << pair_beam[1:0];
        bc_first   <= bf_first;
        bc_end     <= closes;
        bc_monitor <= pair_monitor;
        end_calib  <= pair_calib;
      end else if (send_held) begin
        bc_valid   <= SLICES'(1) << cap_beam[1:0];
        bc_first   <= cap_first;
        bc_end     <= cap_end;
        bc_monitor <= cap_monitor;
        end_calib  <= cap_calib;
      end else if (send_lone) begin
        bc_valid   <= '0;
        bc_first   <= 1'b0;
        bc_end     <= 1'b1;
        bc_monitor <= 1'b0;
        end_calib  <= restart ? act_calib : lone_calib;
      end else begin
        bc_valid   <= '0;
        bc_first   <= 1'b0;
        bc_end     <= 1'b0;
        bc_monitor <= 1'b0;
      end
    end
  end

  // ======================================================================
  // Slot rules
  // ======================================================================

  phase_rule : assert property (@(posedge clk) !((|bc_valid) && !phase));

  for (genvar s = 0; s < SLICES; s++) begin : g_spacing
    for (genvar d = 1; d < SLOT; d++) begin : g_distance
      spacing : assert property (@(posedge clk) !(bc_valid[s] && $past(bc_valid[s], d)));
    end
  end

endmodule
