// ======================================================================
// slice_out.sv : result chain stage
// ======================================================================

module slice_out
  import bdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Lag stream, for monitor records
  input  logic                  lag_valid,
  input  logic [LAG_BITS-1:0]   lag_pos,
  input  logic [SUM_BITS-1:0]   lag_re,
  input  logic [SUM_BITS-1:0]   lag_im,
  input  logic [LOCAL_BITS-1:0] lag_beam,
  input  logic                  lag_monitor,

  // Walk records, bits 63:28 of the detection record
  input  logic                  rec_valid,
  output logic                  rec_ready,
  input  logic [35:0]           rec_data,
  input  logic [LOCAL_BITS-1:0] rec_beam,

  // Result chain, west
  output logic                  res_out_valid,
  input  logic                  res_out_ready,
  output logic [63:0]           res_out_data,
  output logic                  res_out_kind,
  output logic [LOCAL_BITS-1:0] res_out_beam,
  output logic [LAG_BITS-1:0]   res_out_lag,
  output logic [1:0]            res_out_pos,

  // Result chain, east
  input  logic                  res_in_valid,
  output logic                  res_in_ready,
  input  logic [63:0]           res_in_data,
  input  logic                  res_in_kind,
  input  logic [LOCAL_BITS-1:0] res_in_beam,
  input  logic [LAG_BITS-1:0]   res_in_lag,
  input  logic [1:0]            res_in_pos
);

  // Bits 27:0 of a detection record are 0 in every slice, so detection
  // records are stored and passed on as bits 63:28 only.
  localparam int RECORD_BITS = 36;

  // ====================================================================
  // Monitor register
  // ====================================================================

  // A monitor record is registered once in every stage and never waits.
  // Only the slice of the monitored beam makes them, so own and east
  // records meet only when the monitored beam moves between slices at a
  // ping boundary; the east record, already on the chain, is kept then.
  logic                  own_monitor;
  logic                  east_monitor;
  logic                  monitor_clk;
  logic                  monitor_valid;
  logic [63:0]           monitor_data;
  logic [LOCAL_BITS-1:0] monitor_beam;
  logic [LAG_BITS-1:0]   monitor_lag;
  logic [1:0]            monitor_pos;

  assign own_monitor  = lag_valid && lag_monitor;
  assign east_monitor = res_in_valid && res_in_kind;

  clock_gate u_gate_monitor (
    .clk         (clk),
    .enable      (own_monitor | east_monitor),
    .test_enable (scan_en),
    .gated_clk   (monitor_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      monitor_valid <= 1'b0;
    end else begin
      monitor_valid <= own_monitor || east_monitor;
    end
  end

  always_ff @(posedge monitor_clk or negedge rst_n) begin
    if (!rst_n) begin
      monitor_data <= '0;
      monitor_beam <= '0;
      monitor_lag  <= '0;
      monitor_pos  <= '0;
    end else if (east_monitor) begin
      monitor_data <= res_in_data;
      monitor_beam <= res_in_beam;
      monitor_lag  <= res_in_lag;
      monitor_pos  <= res_in_pos + 2'd1;
    end else begin
      monitor_data <= {lag_re, lag_im};
      monitor_beam <= lag_beam;
      monitor_lag  <= lag_pos;
      monitor_pos  <= 2'd0;
    end
  end

  // ====================================================================
  // East skid buffer
  // ====================================================================

  // Two entries behind a registered ready: ready is low only when both
  // entries are taken, so a record offered while ready was high always
  // finds room.
  logic                   east_push;
  logic                   east_pop;
  logic [1:0]             east_count;
  logic                   east_write_ptr;
  logic                   east_read_ptr;
  logic [RECORD_BITS-1:0] east_data [2];
  logic [LOCAL_BITS-1:0]  east_beam [2];
  logic [1:0]             east_pos  [2];
  logic [1:0]             east_count_next;

  assign east_push       = res_in_valid && !res_in_kind && res_in_ready;
  assign east_count_next = east_count + 2'(east_push) - 2'(east_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_count     <= '0;
      east_write_ptr <= 1'b0;
      east_read_ptr  <= 1'b0;
      res_in_ready   <= 1'b0;
    end else begin
      east_count   <= east_count_next;
      res_in_ready <= east_count_next != 2'd2;
      if (east_push) begin
        east_write_ptr <= !east_write_ptr;
      end
      if (east_pop) begin
        east_read_ptr <= !east_read_ptr;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_east
    logic                   entry_clk;
    logic [RECORD_BITS-1:0] entry_data;
    logic [LOCAL_BITS-1:0]  entry_beam;
    logic [1:0]             entry_pos;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (east_push && east_write_ptr == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= '0;
        entry_beam <= '0;
        entry_pos  <= '0;
      end else begin
        entry_data <= res_in_data[63 -: RECORD_BITS];
        entry_beam <= res_in_beam;
        entry_pos  <= res_in_pos + 2'd1;
      end
    end

    assign east_data[i] = entry_data;
    assign east_beam[i] = entry_beam;
    assign east_pos[i]  = entry_pos;
  end

  // ====================================================================
  // Detection register
  // ====================================================================

  // Round robin between own and east records when both wait
  logic                   detect_clk;
  logic                   detect_valid;
  logic [RECORD_BITS-1:0] detect_data;
  logic [LOCAL_BITS-1:0]  detect_beam;
  logic [1:0]             detect_pos;
  logic                   detect_taken;
  logic                   detect_free;
  logic                   east_waiting;
  logic                   prefer_own;
  logic                   pick_own;
  logic                   pick_east;

  assign detect_taken = detect_valid && !monitor_valid && res_out_ready;
  assign detect_free  = !detect_valid || detect_taken;
  assign east_waiting = east_count != '0;
  assign pick_own     = detect_free && rec_valid && (!east_waiting || prefer_own);
  assign pick_east    = detect_free && east_waiting && (!rec_valid || !prefer_own);
  assign rec_ready    = pick_own;
  assign east_pop     = pick_east;

  clock_gate u_gate_detect (
    .clk         (clk),
    .enable      (pick_own | pick_east),
    .test_enable (scan_en),
    .gated_clk   (detect_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_valid <= 1'b0;
      prefer_own   <= 1'b0;
    end else begin
      detect_valid <= pick_own || pick_east || (detect_valid && !detect_taken);
      if (pick_own) begin
        prefer_own <= 1'b0;
      end else if (pick_east) begin
        prefer_own <= 1'b1;
      end
    end
  end

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_data <= '0;
      detect_beam <= '0;
      detect_pos  <= '0;
    end else if (pick_own) begin
      detect_data <= rec_data;
      detect_beam <= rec_beam;
      detect_pos  <= 2'd0;
    end else begin
      detect_data <= east_data[east_read_ptr];
      detect_beam <= east_beam[east_read_ptr];
      detect_pos  <= east_pos[east_read_ptr];
    end
  end

  // ====================================================================
  // Outputs
  // ====================================================================

  // A monitor record shows over a waiting detection record for its cycle
  assign res_out_valid = monitor_valid || detect_valid;
  assign res_out_kind  = monitor_valid;
  assign res_out_data  = monitor_valid ? monitor_data : {detect_data, 28'd0};
  assign res_out_beam  = monitor_valid ? monitor_beam : detect_beam;
  assign res_out_lag   = monitor_valid ? monitor_lag  : '0;
  assign res_out_pos   = monitor_valid ? monitor_pos  : detect_pos;

  // ====================================================================
  // Checks
  // ====================================================================

  // Every check skips the first edge after its reset input rises, and an
  // edge before any reset, at which a gate-level clock can glitch from a
  // random start while the registers still hold random values.

  // Skid buffer never overfilled
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!east_push || east_count < 2'd2));

endmodule
