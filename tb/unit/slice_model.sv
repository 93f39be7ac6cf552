// ======================================================================
// slice_model.sv : behavioural slice stand-in for hub tests
// ======================================================================

// Records are built from the last pair of each local beam in the ping:
//   pos = pair[23:0], qmax = pair[31:24], found = pair[32],
//   count = pair[34:33] (all zero when not found or not seen).
// A monitored pair gives LAGS monitor records at edges S + 7 .. S + 6 + K,
// each with {re, im} = {edge count W, {sample, 5'b0, position, 2'b0, beam}}.
// The scan chains are rotated by one place, so the four slices turn the
// top's scan_in by four.

module bdu_slice
  import bdu_pkg::*;
(
  // South edge
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,

  // West edge: broadcast in
  input  logic [SLICES-1:0]      bc_in_valid,
  input  logic [63:0]            bc_in_pair,
  input  logic [LOCAL_BITS-1:0]  bc_in_beam,
  input  logic [SAMPLE_BITS-1:0] bc_in_sample,
  input  logic                   bc_in_first,
  input  logic                   bc_in_end,
  input  logic                   bc_in_monitor,
  input  logic                   bc_in_permit,

  // West edge: configuration in
  input  logic [SAMPLE_BITS-1:0] cfg_in_gate_start,
  input  logic [SAMPLE_BITS-1:0] cfg_in_gate_end,
  input  logic [7:0]             cfg_in_threshold,

  // West edge: result chain out
  output logic                   res_out_valid,
  input  logic                   res_out_ready,
  output logic [63:0]            res_out_data,
  output logic                   res_out_kind,
  output logic [LOCAL_BITS-1:0]  res_out_beam,
  output logic [LAG_BITS-1:0]    res_out_lag,
  output logic [1:0]             res_out_pos,

  // West edge: scan in
  input  logic [CHAINS-1:0]      scan_in,

  // East edge: broadcast out
  output logic [SLICES-1:0]      bc_out_valid,
  output logic [63:0]            bc_out_pair,
  output logic [LOCAL_BITS-1:0]  bc_out_beam,
  output logic [SAMPLE_BITS-1:0] bc_out_sample,
  output logic                   bc_out_first,
  output logic                   bc_out_end,
  output logic                   bc_out_monitor,
  output logic                   bc_out_permit,

  // East edge: configuration out
  output logic [SAMPLE_BITS-1:0] cfg_out_gate_start,
  output logic [SAMPLE_BITS-1:0] cfg_out_gate_end,
  output logic [7:0]             cfg_out_threshold,

  // East edge: result chain in
  input  logic                   res_in_valid,
  output logic                   res_in_ready,
  input  logic [63:0]            res_in_data,
  input  logic                   res_in_kind,
  input  logic [LOCAL_BITS-1:0]  res_in_beam,
  input  logic [LAG_BITS-1:0]    res_in_lag,
  input  logic [1:0]             res_in_pos,

  // East edge: scan out
  output logic [CHAINS-1:0]      scan_out
);

  // ======================================================================
  // Feed-through
  // ======================================================================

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
  assign scan_out           = {scan_in[CHAINS-2:0], scan_in[CHAINS-1]};

  // ======================================================================
  // Own reset and edge count
  // ======================================================================

  logic [1:0]  reset_chain;
  logic        local_rst_n;
  int unsigned cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_chain <= 2'b00;
    end else begin
      reset_chain <= {reset_chain[0], 1'b1};
    end
  end

  assign local_rst_n = reset_chain[1];

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // ======================================================================
  // Beam store, walk and monitor
  // ======================================================================

  logic [63:0] last_pair  [64];
  logic        seen       [64];
  logic [63:0] ended_pair [64];
  logic        ended_seen [64];
  logic [63:0] walk_pair  [64];
  logic        walk_seen  [64];
  int          owed;
  logic        parity;
  logic        walking;
  logic        all_dropped;
  int          walk_beam;
  int          walks;
  int          monitor_sent;
  int          mon_left;
  int unsigned mon_next;
  logic [15:0] mon_sample;
  logic [5:0]  mon_beam;

  logic                mon_valid;
  logic [63:0]         mon_data;
  logic [5:0]          mon_out_beam;
  logic [LAG_BITS-1:0] mon_out_lag;
  logic [1:0]          mon_out_pos;
  logic                det_valid;
  logic [63:0]         det_data;
  logic [5:0]          det_beam;
  logic [1:0]          det_pos;
  logic                det_taken;
  logic                det_free;
  logic                east_det;

  assign det_taken    = det_valid & ~mon_valid & res_out_ready;
  assign det_free     = ~det_valid | det_taken;
  assign east_det     = res_in_valid & ~res_in_kind;
  assign res_in_ready = det_free;

  function automatic logic [63:0] record_of(input logic [63:0] pair, input logic was_seen,
                                            input logic dropped);
    if (dropped) begin
      return {24'd0, 8'd0, 1'b0, 1'b1, 2'd0, 28'd0};
    end else if (was_seen && pair[32]) begin
      return {pair[23:0], pair[31:24], 1'b1, 1'b0, pair[34:33], 28'd0};
    end
    return 64'd0;
  endfunction

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      for (int b = 0; b < 64; b++) begin
        seen[b]       <= 1'b0;
        ended_seen[b] <= 1'b0;
        walk_seen[b]  <= 1'b0;
      end
      owed         <= 0;
      parity       <= 1'b0;
      walking      <= 1'b0;
      all_dropped  <= 1'b0;
      walk_beam    <= 0;
      walks        <= 0;
      monitor_sent <= 0;
      mon_left     <= 0;
      mon_next     <= 0;
      mon_valid    <= 1'b0;
      det_valid    <= 1'b0;
    end else begin
      // Slots of this slice
      if (bc_in_first) begin
        for (int b = 0; b < 64; b++) begin
          seen[b] <= 1'b0;
        end
      end
      if (bc_in_valid[0]) begin
        last_pair[bc_in_beam] <= bc_in_pair;
        seen[bc_in_beam]      <= 1'b1;
        if (bc_in_monitor) begin
          mon_left   <= LAGS;
          mon_next   <= cycle + 1 + 7;
          mon_sample <= bc_in_sample;
          mon_beam   <= bc_in_beam;
        end
      end

      // End of ping: the pair on the bus still belongs to it
      if (bc_in_end) begin
        for (int b = 0; b < 64; b++) begin
          ended_pair[b] <= last_pair[b];
          ended_seen[b] <= seen[b] & ~bc_in_first;
        end
        if (bc_in_valid[0]) begin
          ended_pair[bc_in_beam] <= bc_in_pair;
          ended_seen[bc_in_beam] <= 1'b1;
        end
      end

      // Monitor register: own lag sums, else those from the east
      mon_valid <= 1'b0;
      if (mon_left > 0 && cycle + 1 == mon_next) begin
        mon_valid    <= 1'b1;
        mon_data     <= {cycle + 1, mon_sample, 5'd0, 3'(LAGS - mon_left), 2'd0, mon_beam};
        mon_out_beam <= mon_beam;
        mon_out_lag  <= LAG_BITS'(LAGS - mon_left);
        mon_out_pos  <= 2'd0;
        mon_left     <= mon_left - 1;
        mon_next     <= mon_next + 1;
        monitor_sent <= monitor_sent + 1;
      end else if (res_in_valid && res_in_kind) begin
        mon_valid    <= 1'b1;
        mon_data     <= res_in_data;
        mon_out_beam <= res_in_beam;
        mon_out_lag  <= res_in_lag;
        mon_out_pos  <= res_in_pos + 2'd1;
      end

      // Detection register: records from the east first, then the walk
      if (det_taken) begin
        det_valid <= 1'b0;
      end
      if (det_free && east_det) begin
        det_valid <= 1'b1;
        det_data  <= res_in_data;
        det_beam  <= res_in_beam;
        det_pos   <= res_in_pos + 2'd1;
      end else if (det_free && walking) begin
        det_valid <= 1'b1;
        det_data  <= record_of(walk_pair[walk_beam], walk_seen[walk_beam], all_dropped);
        det_beam  <= 6'(walk_beam);
        det_pos   <= 2'd0;
        walk_beam <= walk_beam + 1;
        if (walk_beam == 63) begin
          walking <= 1'b0;
          parity  <= ~parity;
          walks   <= walks + 1;
        end
      end

      // Walk permit
      if (!walking && owed > 0 && bc_in_permit == parity) begin
        walking     <= 1'b1;
        walk_beam   <= 0;
        all_dropped <= (owed > 1);
        owed        <= owed - 1 + int'(bc_in_end);
        for (int b = 0; b < 64; b++) begin
          walk_pair[b] <= ended_pair[b];
          walk_seen[b] <= ended_seen[b];
        end
      end else if (bc_in_end) begin
        owed <= owed + 1;
      end
    end
  end

  assign res_out_valid = mon_valid | det_valid;
  assign res_out_kind  = mon_valid;
  assign res_out_data  = mon_valid ? mon_data : det_data;
  assign res_out_beam  = mon_valid ? mon_out_beam : det_beam;
  assign res_out_lag   = mon_valid ? mon_out_lag : '0;
  assign res_out_pos   = mon_valid ? mon_out_pos : det_pos;

  // Only one beam is monitored, so own and passing monitor records never meet
  monitor_meet : assert property (@(posedge clk)
    !(res_in_valid && res_in_kind && mon_left > 0 && cycle + 1 == mon_next));

endmodule
