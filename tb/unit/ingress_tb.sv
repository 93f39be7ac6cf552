// ======================================================================
// ingress_tb.sv : unit test of framing, holds and broadcast
// ======================================================================

`timescale 1ns/1ps

module ingress_tb;

  import bdu_pkg::*;

  // The sample counter is narrowed so that the 65,536-sample limit is
  // reached at 32 samples in a short run.
  localparam int COUNT_BITS = 5;
  localparam int SAMPLE_MAX = (1 << COUNT_BITS) - 1;
  localparam int WATCHDOG   = 400000;

  // ======================================================================
  // Device under test
  // ======================================================================

  logic                   clk;
  logic                   rst_n;
  logic                   bf_valid;
  logic                   bf_ready;
  logic [63:0]            bf_data;
  logic                   bf_first;
  logic                   bf_last;
  logic                   cfg_staged;
  logic                   staged_monitor;
  logic                   staged_calib;
  logic [7:0]             staged_beam;
  logic [15:0]            staged_gate_start;
  logic [15:0]            staged_gate_end;
  logic [7:0]             staged_threshold;
  logic [SLICES-1:0]      bc_valid;
  logic [63:0]            bc_pair;
  logic [LOCAL_BITS-1:0]  bc_beam;
  logic [15:0]            bc_sample;
  logic                   bc_first;
  logic                   bc_end;
  logic                   bc_monitor;
  logic                   end_calib;
  logic [15:0]            cfg_gate_start;
  logic [15:0]            cfg_gate_end;
  logic [7:0]             cfg_threshold;
  logic [15:0]            framing;

  bdu_ingress #(
    .COUNT_BITS (COUNT_BITS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .bf_valid          (bf_valid),
    .bf_ready          (bf_ready),
    .bf_data           (bf_data),
    .bf_first          (bf_first),
    .bf_last           (bf_last),
    .cfg_staged        (cfg_staged),
    .staged_monitor    (staged_monitor),
    .staged_calib      (staged_calib),
    .staged_beam       (staged_beam),
    .staged_gate_start (staged_gate_start),
    .staged_gate_end   (staged_gate_end),
    .staged_threshold  (staged_threshold),
    .bc_valid          (bc_valid),
    .bc_pair           (bc_pair),
    .bc_beam           (bc_beam),
    .bc_sample         (bc_sample),
    .bc_first          (bc_first),
    .bc_end            (bc_end),
    .bc_monitor        (bc_monitor),
    .end_calib         (end_calib),
    .cfg_gate_start    (cfg_gate_start),
    .cfg_gate_end      (cfg_gate_end),
    .cfg_threshold     (cfg_threshold),
    .framing           (framing)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  // ======================================================================
  // Reference model
  // ======================================================================

  typedef struct {
    longint      edge_seen;
    logic [3:0]  valid;
    logic [5:0]  beam;
    logic [15:0] sample;
    logic [63:0] pair;
    logic        first;
    logic        last_mark;
    logic        monitor;
    logic        calib;
    logic [15:0] gate_start;
    logic [15:0] gate_end;
    logic [7:0]  threshold;
  } bcast_t;

  typedef enum int {M_WAIT, M_CLOSED, M_OPEN} mstate_t;

  bcast_t  expected [$];
  mstate_t m_state;
  int      m_beam;
  int      m_sample;
  int      m_framing;
  logic    m_act_monitor;
  logic    m_act_calib;
  logic [7:0]  m_act_beam;
  logic [15:0] m_act_gate_start;
  logic [15:0] m_act_gate_end;
  logic [7:0]  m_act_threshold;
  longint  edges;
  longint  ready_from;
  int      errors;
  int      checks;
  int      used_pairs;
  int      discarded;
  int      bcasts_seen;
  int      seen_restart [2];
  int      seen_early   [2];
  int      seen_both    [2];
  int      seen_limit;
  int      seen_hold    [16];
  longint  last_slot [SLICES];
  int      slot_parity;

  task automatic fail(input string what);
    errors++;
    $error("ingress_tb: %s (edge %0d)", what, edges);
  endtask

  function automatic longint base_edge(input longint e, input bit odd);
    return odd ? e + 1 : e;
  endfunction

  task automatic push_bcast(input longint set_edge, input logic [3:0] valid,
                            input int beam, input int sample, input logic [63:0] pair,
                            input logic first, input logic last_mark, input logic monitor,
                            input logic calib);
    bcast_t b;
    b.edge_seen  = set_edge + 1;
    b.valid      = valid;
    b.beam       = 6'(beam >> 2);
    b.sample     = 16'(sample);
    b.pair       = pair;
    b.first      = first;
    b.last_mark  = last_mark;
    b.monitor    = monitor;
    b.calib      = calib;
    b.gate_start = m_act_gate_start;
    b.gate_end   = m_act_gate_end;
    b.threshold  = m_act_threshold;
    expected.push_back(b);
  endtask

  // One accepted pair at edge e, in a cycle of the given phase
  task automatic model_accept(input longint e, input bit odd, input logic first,
                              input logic last, input logic [63:0] data);
    longint hold;
    longint late;
    int   pair_beam;
    int   pair_sample;
    logic ends;
    logic monitor;
    logic calib;
    longint at;
    hold = 1;
    if (m_state == M_WAIT) begin
      discarded++;
    end else if (first) begin
      late = 0;
      if (m_state == M_OPEN) begin
        m_framing++;
        late = 6;
        seen_restart[odd]++;
        push_bcast(base_edge(e, odd), 4'b0000, 0, 0, 64'd0, 1'b0, 1'b1, 1'b0, m_act_calib);
      end
      m_act_monitor    = staged_monitor;
      m_act_calib      = staged_calib;
      m_act_beam       = staged_beam;
      m_act_gate_start = staged_gate_start;
      m_act_gate_end   = staged_gate_end;
      m_act_threshold  = staged_threshold;
      monitor = m_act_monitor && (m_act_beam == 8'd0);
      at = base_edge(e, odd) + late;
      if (late != 0) begin
        hold = 7;
      end
      if (last) begin
        m_framing++;
        hold = 13;
        m_state = M_CLOSED;
        seen_both[late != 0]++;
      end else begin
        m_state  = M_OPEN;
        m_beam   = 1;
        m_sample = 0;
      end
      push_bcast(at, 4'b0001, 0, 0, data, 1'b1, last, monitor, m_act_calib);
      used_pairs++;
    end else if (m_state == M_OPEN) begin
      pair_beam   = m_beam;
      pair_sample = m_sample;
      monitor = m_act_monitor && (m_act_beam == 8'(pair_beam));
      ends = 1'b0;
      if (last) begin
        ends = 1'b1;
        if (pair_beam != 255) begin
          m_framing++;
          hold = 7;
          seen_early[odd]++;
        end
      end else if (pair_beam == 255 && pair_sample == SAMPLE_MAX) begin
        ends = 1'b1;
        m_framing++;
        seen_limit++;
      end
      push_bcast(base_edge(e, odd), 4'(1 << (pair_beam % 4)), pair_beam, pair_sample, data,
                 1'b0, ends, monitor, m_act_calib);
      if (ends) begin
        m_state = M_CLOSED;
      end else if (pair_beam == 255) begin
        m_beam   = 0;
        m_sample = pair_sample + 1;
      end else begin
        m_beam = pair_beam + 1;
      end
      used_pairs++;
    end else begin
      discarded++;
    end
    ready_from = e + hold;
    seen_hold[hold]++;
  endtask

  // ======================================================================
  // Monitors
  // ======================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges            = 0;
      ready_from       = 1;
      m_state          = M_WAIT;
      m_framing        = 0;
      m_act_monitor    = 1'b0;
      m_act_calib      = 1'b0;
      m_act_beam       = 8'd0;
      m_act_gate_start = 16'h0000;
      m_act_gate_end   = 16'hFFFF;
      m_act_threshold  = 8'd0;
      expected.delete();
      for (int s = 0; s < SLICES; s++) begin
        last_slot[s] = -1;
      end
      slot_parity = -1;
    end else begin
      bcast_t b;
      bit     odd;
      odd = edges[0];

      // bf_ready low exactly for the hold of the last accepted pair
      checks++;
      if (bf_ready !== (edges >= ready_from)) begin
        fail($sformatf("bf_ready %b, expected %b", bf_ready, edges >= ready_from));
      end

      // Broadcasts in order and on time
      if ((bc_valid != 4'b0000) || bc_end) begin
        bcasts_seen++;
        if (expected.size() == 0) begin
          fail("unexpected broadcast");
        end else begin
          b = expected.pop_front();
          checks++;
          if (b.edge_seen != edges + 1) begin
            fail($sformatf("broadcast at edge %0d, expected at %0d", edges + 1, b.edge_seen));
          end
          if (bc_valid !== b.valid || bc_end !== b.last_mark) begin
            fail($sformatf("broadcast valid %b end %b, expected %b %b",
                           bc_valid, bc_end, b.valid, b.last_mark));
          end
          if (b.valid != 4'b0000) begin
            if (bc_beam !== b.beam || bc_sample !== b.sample || bc_pair !== b.pair ||
                bc_first !== b.first || bc_monitor !== b.monitor) begin
              fail($sformatf("broadcast beam %0d sample %0d first %b monitor %b, expected %0d %0d %b %b",
                             bc_beam, bc_sample, bc_first, bc_monitor,
                             b.beam, b.sample, b.first, b.monitor));
            end
          end
          if (bc_end && end_calib !== b.calib) begin
            fail("calibration setting of the ending ping");
          end
          if (bc_first && (cfg_gate_start !== b.gate_start || cfg_gate_end !== b.gate_end ||
                           cfg_threshold !== b.threshold)) begin
            fail("configuration bus at the first pair");
          end
        end
      end else if (expected.size() != 0 && expected[0].edge_seen == edges + 1) begin
        fail("missing broadcast");
        void'(expected.pop_front());
      end

      // Slot rules, independent of the model
      for (int s = 0; s < SLICES; s++) begin
        if (bc_valid[s]) begin
          if (last_slot[s] >= 0 && edges - last_slot[s] < longint'(SLOT)) begin
            fail($sformatf("slice %0d slots %0d cycles apart", s, edges - last_slot[s]));
          end
          if (slot_parity >= 0 && int'(edges[0]) != slot_parity) begin
            fail("slot on the other phase");
          end
          slot_parity  = int'(edges[0]);
          last_slot[s] = edges;
        end
      end

      // Acceptance
      if (bf_valid && bf_ready) begin
        model_accept(edges + 1, odd, bf_first, bf_last, bf_data);
      end

      if ((m_state == M_WAIT) && cfg_staged) begin
        m_state = M_CLOSED;
      end

      edges++;
    end
  end

  initial begin
    #(WATCHDOG * 8);
    $error("ingress_tb: watchdog");
    $finish;
  end

  // ======================================================================
  // Source
  // ======================================================================

  int unsigned seed;
  int          max_gap;

  function automatic logic [63:0] pair_word(input int beam, input int sample);
    return {16'hBEEF ^ 16'(sample * 7), 16'(beam), 16'(sample), 16'h1234 ^ 16'(beam * 13)};
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic offer(input logic [63:0] data, input logic first, input logic last);
    int gap;
    gap = (max_gap == 0) ? 0 : int'($urandom(seed) % (max_gap + 1));
    seed = seed + 1;
    if (gap != 0) begin
      #1 bf_valid = 1'b0;
      idle(gap);
    end
    #1;
    bf_valid = 1'b1;
    bf_data  = data;
    bf_first = first;
    bf_last  = last;
    @(posedge clk);
    while (!bf_ready) begin
      @(posedge clk);
    end
    #1;
    bf_valid = 1'b0;
    bf_first = 1'b0;
    bf_last  = 1'b0;
  endtask

  // Pairs of one ping from (beam, sample), with optional marks at the end
  task automatic stream(input int samples, input int stop_beam, input logic last_mark);
    for (int n = 0; n < samples; n++) begin
      for (int b = 0; b < 256; b++) begin
        if (n == samples - 1 && b == stop_beam) begin
          offer(pair_word(b, n), (n == 0 && b == 0), last_mark);
          return;
        end
        offer(pair_word(b, n), (n == 0 && b == 0), 1'b0);
      end
    end
  endtask

  // Pairs with no marks
  task automatic loose(input int count);
    for (int k = 0; k < count; k++) begin
      offer(pair_word(k, 7), 1'b0, 1'b0);
    end
  endtask

  // Wait for a cycle of the given phase (edges is read after the monitor)
  task automatic align_phase(input bit odd);
    @(posedge clk);
    #1;
    while (edges[0] != odd) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic set_config(input logic monitor, input logic calib, input int beam,
                            input int gate_start, input int gate_end, input int threshold);
    #1;
    staged_monitor    = monitor;
    staged_calib      = calib;
    staged_beam       = 8'(beam);
    staged_gate_start = 16'(gate_start);
    staged_gate_end   = 16'(gate_end);
    staged_threshold  = 8'(threshold);
  endtask

  task automatic apply_reset();
    #1;
    rst_n      = 1'b0;
    cfg_staged = 1'b0;
    bf_valid   = 1'b0;
    idle(3);
    #1 rst_n = 1'b1;
  endtask

  task automatic drain();
    idle(40);
    if (expected.size() != 0) begin
      fail($sformatf("%0d broadcasts never seen", expected.size()));
      expected.delete();
    end
    checks++;
    $display("ingress_tb: edge %0d, framing counter %0d", edges, framing);
    if (framing !== 16'(m_framing)) begin
      fail($sformatf("framing counter %0d, expected %0d", framing, m_framing));
    end
  endtask

  // ======================================================================
  // Cases
  // ======================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    errors            = 0;
    checks            = 0;
    used_pairs        = 0;
    discarded         = 0;
    bcasts_seen       = 0;
    m_framing         = 0;
    max_gap           = 0;
    rst_n             = 1'b1;
    bf_valid          = 1'b0;
    bf_data           = 64'd0;
    bf_first          = 1'b0;
    bf_last           = 1'b0;
    cfg_staged        = 1'b0;
    set_config(1'b0, 1'b0, 0, 0, 65535, 0);
    apply_reset();

    // Discarded until the configuration is staged, then until bf_first
    stream(1, 40, 1'b0);
    loose(5);
    offer(pair_word(0, 0), 1'b1, 1'b0);
    #1 cfg_staged = 1'b1;
    set_config(1'b1, 1'b1, 5, 3, 20, 9);
    offer(pair_word(1, 0), 1'b0, 1'b0);
    offer(pair_word(2, 0), 1'b0, 1'b1);
    drain();
    if (used_pairs != 0) begin
      fail("pairs used before configuration and bf_first");
    end

    // Normal pings from both source phases and with odd gaps
    for (int odd = 0; odd < 2; odd++) begin
      align_phase(odd[0]);
      stream(3, 255, 1'b1);
      drain();
    end
    max_gap = 3;
    set_config(1'b1, 1'b0, 254, 100, 200, 50);
    stream(2, 255, 1'b1);
    drain();

    // bf_first while open, at each slice position and both phases
    max_gap = 0;
    for (int odd = 0; odd < 2; odd++) begin
      for (int stop = 60; stop < 64; stop++) begin
        set_config(1'b1, odd[0], stop % 3, stop, 300, odd * 7);
        align_phase(odd[0]);
        stream(2, stop, 1'b0);
        stream(1, 255, 1'b1);
        drain();
      end
    end

    // Early bf_last at each slice position and both phases
    for (int odd = 0; odd < 2; odd++) begin
      for (int stop = 100; stop < 104; stop++) begin
        align_phase(odd[0]);
        stream(1, stop, 1'b1);
        stream(1, 255, 1'b1);
        drain();
      end
    end

    // bf_first with bf_last, while open and while closed
    for (int odd = 0; odd < 2; odd++) begin
      align_phase(odd[0]);
      stream(1, 77, 1'b0);
      offer(pair_word(0, 0), 1'b1, 1'b1);
      offer(pair_word(0, 0), 1'b1, 1'b1);
      stream(1, 255, 1'b1);
      drain();
    end

    // Sample limit: closes at beam 255 of the last sample, then discards
    max_gap = 2;
    stream(SAMPLE_MAX + 1, 255, 1'b0);
    loose(30);
    offer(pair_word(31, 0), 1'b0, 1'b1);
    stream(2, 255, 1'b1);
    drain();

    // Random framing with random gaps
    max_gap = 5;
    for (int round = 0; round < 12; round++) begin
      int stop;
      stop = int'($urandom(seed) % 256);
      seed = seed + 3;
      set_config(round[0], round[1], int'($urandom(seed) % 256), round, 1000, round);
      stream(1 + round % 3, stop, round[2]);
    end
    stream(1, 255, 1'b1);
    drain();

    // Core reset in mid-ping
    stream(1, 90, 1'b0);
    apply_reset();
    stream(1, 255, 1'b1);
    #1 cfg_staged = 1'b1;
    stream(2, 255, 1'b1);
    drain();

    $display("ingress_tb: %0d pairs used, %0d discarded, %0d broadcasts",
             used_pairs, discarded, bcasts_seen);
    $display("ingress_tb: restarts %0d/%0d, early ends %0d/%0d, first with last %0d/%0d, limits %0d (even/odd, closed/open)",
             seen_restart[0], seen_restart[1], seen_early[0], seen_early[1],
             seen_both[0], seen_both[1], seen_limit);
    $display("ingress_tb: holds of 1, 7, 13 cycles: %0d %0d %0d",
             seen_hold[1], seen_hold[7], seen_hold[13]);
    if (seen_restart[0] == 0 || seen_restart[1] == 0 || seen_early[0] == 0 || seen_early[1] == 0 ||
        seen_both[0] == 0 || seen_both[1] == 0 || seen_limit == 0 ||
        seen_hold[7] == 0 || seen_hold[13] == 0) begin
      fail("a framing case was not reached");
    end
    if (errors == 0 && used_pairs > 0) begin
      $display("ingress_tb: %0d passed, 0 failed", checks);
    end else begin
      $error("ingress_tb: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

endmodule
