// ======================================================================
// slice_front_tb.sv : slice front half against direct window sums
// ======================================================================

module slice_front_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bdu_pkg::*;

  localparam int MAX_SAMPLES = 64;
  localparam int MAX_ERRORS  = 20;
  localparam int WATCHDOG    = 200000;

  // ----------------------------------------------------------------------
  // Clock and reset
  // ----------------------------------------------------------------------

  real  period_ns = 8.0;
  logic clk       = 1'b0;
  logic rst_n     = 1'b0;
  logic scan_en   = 1'b0;
  int   edge_count = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  initial begin
    #(period_ns * WATCHDOG);
    $fatal(1, "BENCH FAIL: watchdog at edge %0d", edge_count);
  end

  // ----------------------------------------------------------------------
  // Slice front
  // ----------------------------------------------------------------------

  logic [SLICES-1:0]             bc_in_valid    = '0;
  logic [63:0]                   bc_in_pair     = '0;
  logic [LOCAL_BITS-1:0]         bc_in_beam     = '0;
  logic [SAMPLE_BITS-1:0]        bc_in_sample   = '0;
  logic                          bc_in_first    = 1'b0;
  logic                          bc_in_end      = 1'b0;
  logic                          bc_in_monitor  = 1'b0;
  logic                          bc_in_permit   = 1'b0;
  logic [SAMPLE_BITS-1:0]        cfg_in_gate_start = '0;
  logic [SAMPLE_BITS-1:0]        cfg_in_gate_end   = '0;
  logic [7:0]                    cfg_in_threshold  = '0;

  logic [SLICES-1:0]             bc_out_valid;
  logic [63:0]                   bc_out_pair;
  logic [LOCAL_BITS-1:0]         bc_out_beam;
  logic [SAMPLE_BITS-1:0]        bc_out_sample;
  logic                          bc_out_first;
  logic                          bc_out_end;
  logic                          bc_out_monitor;
  logic                          bc_out_permit;
  logic [SAMPLE_BITS-1:0]        cfg_out_gate_start;
  logic [SAMPLE_BITS-1:0]        cfg_out_gate_end;
  logic [7:0]                    cfg_out_threshold;

  logic                          win_enable;
  logic [1:0]                    win_write;
  logic [LOCAL_BITS+2:0]         win_addr;
  logic [63:0]                   win_pair;
  logic                          win_load;
  logic [1:0]                    win_keep;
  logic [1:0]                    win_take;
  logic [1:0][63:0]              win_word;

  logic                          tag1_valid;
  logic [LAG_BITS-1:0]           tag1_pos;
  logic                          tag1_new;
  logic                          tag2_valid;
  logic                          tag2_start;
  logic                          tag2_new;
  logic                          tag3_valid;
  logic [LAG_BITS-1:0]           tag3_pos;
  logic                          tag4_valid;
  logic [LAG_BITS-1:0]           tag4_pos;
  logic                          tag4_new;
  logic                          tag5_valid;
  logic [LAG_BITS-1:0]           tag5_pos;
  logic                          tag5_first;
  logic                          tag6_valid;
  logic [LAG_BITS-1:0]           tag6_pos;
  logic [LOCAL_BITS-1:0]         read_beam;
  logic [LOCAL_BITS-1:0]         slot_beam;
  logic [SAMPLE_BITS-1:0]        slot_sample;
  logic                          slot_monitor;

  logic                          mark_first;
  logic [SAMPLE_BITS-1:0]        mark_gate_start;
  logic [SAMPLE_BITS-1:0]        mark_gate_end;
  logic [7:0]                    mark_threshold;
  logic                          mark_end;
  logic                          mark_permit;

  logic signed [29:0]            diff_re;
  logic signed [29:0]            diff_im;

  logic                          pow_valid;
  logic [POWER_BITS-1:0]         pow_pp;
  logic [LAGS-1:0][POWER_BITS-1:0] pow_ps;

  logic                          lag_valid;
  logic [LAG_BITS-1:0]           lag_pos;
  logic [SUM_BITS-1:0]           lag_re;
  logic [SUM_BITS-1:0]           lag_im;
  logic [LOCAL_BITS-1:0]         lag_beam;
  logic [SAMPLE_BITS-1:0]        lag_sample;
  logic                          lag_monitor;

  slice_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .bc_in_valid        (bc_in_valid),
    .bc_in_pair         (bc_in_pair),
    .bc_in_beam         (bc_in_beam),
    .bc_in_sample       (bc_in_sample),
    .bc_in_first        (bc_in_first),
    .bc_in_end          (bc_in_end),
    .bc_in_monitor      (bc_in_monitor),
    .bc_in_permit       (bc_in_permit),
    .cfg_in_gate_start  (cfg_in_gate_start),
    .cfg_in_gate_end    (cfg_in_gate_end),
    .cfg_in_threshold   (cfg_in_threshold),
    .bc_out_valid       (bc_out_valid),
    .bc_out_pair        (bc_out_pair),
    .bc_out_beam        (bc_out_beam),
    .bc_out_sample      (bc_out_sample),
    .bc_out_first       (bc_out_first),
    .bc_out_end         (bc_out_end),
    .bc_out_monitor     (bc_out_monitor),
    .bc_out_permit      (bc_out_permit),
    .cfg_out_gate_start (cfg_out_gate_start),
    .cfg_out_gate_end   (cfg_out_gate_end),
    .cfg_out_threshold  (cfg_out_threshold),
    .win_enable         (win_enable),
    .win_write          (win_write),
    .win_addr           (win_addr),
    .win_pair           (win_pair),
    .win_load           (win_load),
    .win_keep           (win_keep),
    .win_take           (win_take),
    .tag1_valid         (tag1_valid),
    .tag1_pos           (tag1_pos),
    .tag1_new           (tag1_new),
    .tag2_valid         (tag2_valid),
    .tag2_start         (tag2_start),
    .tag2_new           (tag2_new),
    .tag3_valid         (tag3_valid),
    .tag3_pos           (tag3_pos),
    .tag4_valid         (tag4_valid),
    .tag4_pos           (tag4_pos),
    .tag4_new           (tag4_new),
    .tag5_valid         (tag5_valid),
    .tag5_pos           (tag5_pos),
    .tag5_first         (tag5_first),
    .tag6_valid         (tag6_valid),
    .tag6_pos           (tag6_pos),
    .read_beam          (read_beam),
    .slot_beam          (slot_beam),
    .slot_sample        (slot_sample),
    .slot_monitor       (slot_monitor),
    .mark_first         (mark_first),
    .mark_gate_start    (mark_gate_start),
    .mark_gate_end      (mark_gate_end),
    .mark_threshold     (mark_threshold),
    .mark_end           (mark_end),
    .mark_permit        (mark_permit)
  );

  slice_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .win_enable (win_enable),
    .win_write  (win_write),
    .win_addr   (win_addr),
    .win_pair   (win_pair),
    .win_load   (win_load),
    .win_keep   (win_keep),
    .win_take   (win_take),
    .win_word   (win_word)
  );

  slice_lanes u_lanes (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .win_word   (win_word),
    .tag1_valid (tag1_valid),
    .tag1_pos   (tag1_pos),
    .tag1_new   (tag1_new),
    .tag2_valid (tag2_valid),
    .tag2_start (tag2_start),
    .tag2_new   (tag2_new),
    .tag3_valid (tag3_valid),
    .tag4_valid (tag4_valid),
    .tag4_new   (tag4_new),
    .diff_re    (diff_re),
    .diff_im    (diff_im)
  );

  slice_power u_power (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .win_word   (win_word),
    .tag2_valid (tag2_valid),
    .tag2_start (tag2_start),
    .tag3_valid (tag3_valid),
    .tag3_pos   (tag3_pos),
    .tag4_valid (tag4_valid),
    .tag4_pos   (tag4_pos),
    .tag4_new   (tag4_new),
    .tag5_valid (tag5_valid),
    .tag5_pos   (tag5_pos),
    .tag5_first (tag5_first),
    .tag6_valid (tag6_valid),
    .tag6_pos   (tag6_pos),
    .read_beam  (read_beam),
    .slot_beam  (slot_beam),
    .pow_valid  (pow_valid),
    .pow_pp     (pow_pp),
    .pow_ps     (pow_ps)
  );

  slice_sums u_sums (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .diff_re      (diff_re),
    .diff_im      (diff_im),
    .tag3_valid   (tag3_valid),
    .tag3_pos     (tag3_pos),
    .tag4_valid   (tag4_valid),
    .tag4_bank    (tag4_pos[0]),
    .tag5_valid   (tag5_valid),
    .tag5_bank    (tag5_pos[0]),
    .tag5_first   (tag5_first),
    .tag6_valid   (tag6_valid),
    .tag6_pos     (tag6_pos),
    .read_beam    (read_beam),
    .slot_beam    (slot_beam),
    .slot_sample  (slot_sample),
    .slot_monitor (slot_monitor),
    .lag_valid    (lag_valid),
    .lag_pos      (lag_pos),
    .lag_re       (lag_re),
    .lag_im       (lag_im),
    .lag_beam     (lag_beam),
    .lag_sample   (lag_sample),
    .lag_monitor  (lag_monitor)
  );

  // ----------------------------------------------------------------------
  // Reference: window sums of the pairs sent in the current ping
  // ----------------------------------------------------------------------

  logic signed [15:0] sent_pi [64][MAX_SAMPLES];
  logic signed [15:0] sent_pq [64][MAX_SAMPLES];
  logic signed [15:0] sent_si [64][MAX_SAMPLES];
  logic signed [15:0] sent_sq [64][MAX_SAMPLES];

  function automatic longint port_i(int beam, int k);
    return (k < 0) ? 0 : longint'(sent_pi[beam][k]);
  endfunction

  function automatic longint port_q(int beam, int k);
    return (k < 0) ? 0 : longint'(sent_pq[beam][k]);
  endfunction

  function automatic longint star_i(int beam, int k);
    return (k < 0) ? 0 : longint'(sent_si[beam][k]);
  endfunction

  function automatic longint star_q(int beam, int k);
    return (k < 0) ? 0 : longint'(sent_sq[beam][k]);
  endfunction

  // C[l] = sum over k = r-7 .. r of t(p[k] * conj(s[k-l]))
  function automatic void lag_sum(int beam, int n, int lag, output longint re, output longint im);
    int r;
    re = 0;
    im = 0;
    r = n - LAGS / 2;
    for (int k = r - 7; k <= r; k++) begin
      longint a;
      longint b;
      longint c;
      longint d;
      a = port_i(beam, k);
      b = port_q(beam, k);
      c = star_i(beam, k - lag);
      d = star_q(beam, k - lag);
      re += (a * c + b * d) >>> 4;
      im += (b * c - a * d) >>> 4;
    end
  endfunction

  function automatic longint port_power(int beam, int n);
    longint sum;
    int     r;
    sum = 0;
    r = n - LAGS / 2;
    for (int k = r - 7; k <= r; k++) begin
      sum += (port_i(beam, k) * port_i(beam, k) + port_q(beam, k) * port_q(beam, k)) >>> 3;
    end
    return sum;
  endfunction

  function automatic longint star_power(int beam, int n, int lag);
    longint sum;
    int     r;
    sum = 0;
    r = n - LAGS / 2;
    for (int k = r - 7; k <= r; k++) begin
      sum += (star_i(beam, k - lag) * star_i(beam, k - lag) + star_q(beam, k - lag) * star_q(beam, k - lag)) >>> 3;
    end
    return sum;
  endfunction

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  typedef struct {
    int         start;
    int         beam;
    int         sample;
    bit         monitor;
    logic [63:0] pair;
  } slot_t;

  slot_t slots [$];
  int    errors      = 0;
  int    lag_checks  = 0;
  int    pow_checks  = 0;
  int    win_checks  = 0;
  int    mark_checks = 0;
  bit    checking    = 1'b0;
  int    release_edge = 0;

  bit               first_sent  [int];
  bit               end_sent    [int];
  bit               permit_sent [int];
  logic [39:0]      config_sent [int];

  function automatic void fail(string what);
    errors++;
    $display("MISMATCH at edge %0d: %s", edge_count, what);
    if (errors >= MAX_ERRORS) begin
      $fatal(1, "BENCH FAIL: %0d mismatches", errors);
    end
  endfunction

  // Window write of the new pair in position K/2, at edge S + 1 + K/2
  function automatic void check_window(int e);
    bit expected;
    expected = 1'b0;
    foreach (slots[i]) begin
      if (e == slots[i].start + LAGS / 2) begin
        int bank;
        expected = 1'b1;
        bank = (slots[i].sample >> 3) & 1;
        win_checks++;
        if (bank == 0 && !(u_window.u_bank0.enable && u_window.u_bank0.write && !u_window.u_bank1.write)) begin
          fail("window bank 0 not written in position K/2");
        end
        if (bank == 1 && !(u_window.u_bank1.enable && u_window.u_bank1.write && !u_window.u_bank0.write)) begin
          fail("window bank 1 not written in position K/2");
        end
        if (win_addr !== {6'(slots[i].beam), 3'(slots[i].sample)}) begin
          fail($sformatf("window write address %h", win_addr));
        end
        if (win_pair !== slots[i].pair) begin
          fail("window write data");
        end
      end
    end
    if (!expected && (win_write !== 2'b00)) begin
      fail("window write outside position K/2");
    end
  endfunction

  // Lag stream in the cycle after edge S + 6 + c, sum write at S + 7 + c
  function automatic void check_lags(int e);
    bit    found;
    slot_t slot;
    int    pos;
    found = 1'b0;
    foreach (slots[i]) begin
      if (e >= slots[i].start + 6 && e < slots[i].start + 6 + LAGS) begin
        found = 1'b1;
        slot  = slots[i];
      end
    end

    if (!found) begin
      if (lag_valid !== 1'b0) begin
        fail("lag_valid outside a slot");
      end
      if (pow_valid !== 1'b0) begin
        fail("pow_valid outside a slot");
      end
      if ((u_sums.u_bank0.enable && u_sums.u_bank0.write) !== 1'b0 ||
          (u_sums.u_bank1.enable && u_sums.u_bank1.write) !== 1'b0) begin
        fail("sum bank written outside a slot");
      end
      return;
    end

    pos = e - slot.start - 6;
    lag_checks++;

    if (lag_valid !== 1'b1 || lag_pos !== LAG_BITS'(pos)) begin
      fail($sformatf("lag stream position: valid %b pos %0d, expected %0d", lag_valid, lag_pos, pos));
    end
    if (lag_beam !== LOCAL_BITS'(slot.beam) || lag_sample !== SAMPLE_BITS'(slot.sample) ||
        lag_monitor !== slot.monitor) begin
      fail($sformatf("lag stream slot fields: beam %0d sample %0d monitor %b", lag_beam, lag_sample, lag_monitor));
    end

    begin
      longint re;
      longint im;
      lag_sum(slot.beam, slot.sample, lag_of(pos), re, im);
      if (lag_re !== SUM_BITS'(re) || lag_im !== SUM_BITS'(im)) begin
        fail($sformatf("beam %0d sample %0d lag %0d: got (%0d, %0d), expected (%0d, %0d)",
                       slot.beam, slot.sample, lag_of(pos),
                       $signed(lag_re), $signed(lag_im), re, im));
      end
    end

    // Sum write of this position at the coming edge
    begin
      logic [7:0] addr;
      logic       bank0_write;
      logic       bank1_write;
      addr        = {6'(slot.beam), (LAG_BITS - 1)'(pos >> 1)};
      bank0_write = u_sums.u_bank0.enable && u_sums.u_bank0.write;
      bank1_write = u_sums.u_bank1.enable && u_sums.u_bank1.write;
      if ((pos % 2 == 0 && (bank0_write !== 1'b1 || bank1_write !== 1'b0 ||
                            u_sums.u_bank0.addr !== addr || u_sums.u_bank0.wdata !== {lag_re, lag_im})) ||
          (pos % 2 == 1 && (bank1_write !== 1'b1 || bank0_write !== 1'b0 ||
                            u_sums.u_bank1.addr !== addr || u_sums.u_bank1.wdata !== {lag_re, lag_im}))) begin
        fail($sformatf("sum write of position %0d not at edge S + 7 + c", pos));
      end
    end

    // Power stream with position K - 1
    if (pos != LAGS - 1) begin
      if (pow_valid !== 1'b0) begin
        fail("pow_valid before position K - 1");
      end
    end else begin
      pow_checks++;
      if (pow_valid !== 1'b1) begin
        fail("pow_valid missing in position K - 1");
      end
      if (longint'(pow_pp) !== port_power(slot.beam, slot.sample)) begin
        fail($sformatf("beam %0d sample %0d Pp: got %0d, expected %0d",
                       slot.beam, slot.sample, pow_pp, port_power(slot.beam, slot.sample)));
      end
      for (int c = 0; c < LAGS; c++) begin
        if (longint'(pow_ps[c]) !== star_power(slot.beam, slot.sample, lag_of(c))) begin
          fail($sformatf("beam %0d sample %0d Ps[%0d]: got %0d, expected %0d",
                         slot.beam, slot.sample, lag_of(c), pow_ps[c],
                         star_power(slot.beam, slot.sample, lag_of(c))));
        end
      end
    end
  endfunction

  // Marks in the cycle after edge S_m + 6, feed-through at once
  function automatic void check_marks(int e);
    int sent;
    sent = e - 7;
    if (sent >= release_edge && first_sent.exists(sent)) begin
      mark_checks++;
      if (mark_first !== first_sent[sent] || mark_end !== end_sent[sent] ||
          mark_permit !== permit_sent[sent]) begin
        fail($sformatf("marks: first %b end %b permit %b", mark_first, mark_end, mark_permit));
      end
      if (first_sent[sent] && {mark_gate_start, mark_gate_end, mark_threshold} !== config_sent[sent]) begin
        fail("configuration of the first mark");
      end
    end
    if (bc_out_valid !== {1'b0, bc_in_valid[SLICES-1:1]} || bc_out_pair !== bc_in_pair ||
        bc_out_beam !== bc_in_beam || bc_out_sample !== bc_in_sample ||
        bc_out_first !== bc_in_first || bc_out_end !== bc_in_end ||
        bc_out_monitor !== bc_in_monitor || bc_out_permit !== bc_in_permit ||
        cfg_out_gate_start !== cfg_in_gate_start || cfg_out_gate_end !== cfg_in_gate_end ||
        cfg_out_threshold !== cfg_in_threshold) begin
      fail("feed-through to the east edge");
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      check_window(edge_count);
      check_lags(edge_count);
      check_marks(edge_count);
      while (slots.size() > 0 && edge_count >= slots[0].start + 6 + LAGS - 1) begin
        void'(slots.pop_front());
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  typedef enum int {RANDOM, LOW_FULL, HIGH_FULL, SIGN_FULL, SMALL} pattern_t;

  int last_start = -1000;

  // One bus cycle, sampled at the coming edge
  task automatic drive(bit take, logic [63:0] pair, int beam, int sample, bit monitor,
                       bit first, bit last);
    @(negedge clk);
    bc_in_valid       = {3'($urandom), take};
    bc_in_pair        = take ? pair : {$urandom, $urandom};
    bc_in_beam        = take ? LOCAL_BITS'(beam) : LOCAL_BITS'($urandom);
    bc_in_sample      = take ? SAMPLE_BITS'(sample) : SAMPLE_BITS'($urandom);
    bc_in_monitor     = take ? monitor : 1'($urandom);
    bc_in_first       = first;
    bc_in_end         = last;
    cfg_in_gate_start = SAMPLE_BITS'($urandom);
    cfg_in_gate_end   = SAMPLE_BITS'($urandom);
    cfg_in_threshold  = 8'($urandom);
    if ($urandom_range(0, 9) == 0) begin
      bc_in_permit = !bc_in_permit;
    end
    first_sent[edge_count]  = first;
    end_sent[edge_count]    = last;
    permit_sent[edge_count] = bc_in_permit;
    config_sent[edge_count] = {cfg_in_gate_start, cfg_in_gate_end, cfg_in_threshold};
    if (take) begin
      slot_t slot;
      slot.start   = edge_count + 1;
      slot.beam    = beam;
      slot.sample  = sample;
      slot.monitor = monitor;
      slot.pair    = pair;
      slots.push_back(slot);
      last_start   = slot.start;
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      drive(1'b0, '0, 0, 0, 1'b0, 1'b0, 1'b0);
    end
  endtask

  function automatic logic [63:0] make_pair(pattern_t pattern);
    logic [15:0] full;
    logic [31:0] half;
    case (pattern)
      LOW_FULL:  return {4{16'h8000}};
      HIGH_FULL: return {4{16'h7FFF}};
      SIGN_FULL: begin
        half = {($urandom_range(0, 1) != 0) ? 16'h8000 : 16'h7FFF,
                ($urandom_range(0, 1) != 0) ? 16'h8000 : 16'h7FFF};
        return {half, half};
      end
      SMALL: begin
        full = 16'($urandom_range(0, 15)) - 16'd8;
        return {full, 16'd3 - full, full, 16'($urandom_range(0, 7))};
      end
      default: return {$urandom, $urandom};
    endcase
  endfunction

  // Send a pair at the first even edge at least the spacing after the last
  // start, the broadcast idling until then. A drive issued now is
  // sampled two edges on, because it waits for the next falling edge.
  task automatic send(int beam, int sample, logic [63:0] pair, bit monitor, int spacing,
                      bit first, bit last);
    while (edge_count + 2 < last_start + spacing || (edge_count + 2 - last_start) % 2 != 0) begin
      drive(1'b0, '0, 0, 0, 1'b0, 1'b0, 1'b0);
    end
    sent_pi[beam][sample] = pair[63:48];
    sent_pq[beam][sample] = pair[47:32];
    sent_si[beam][sample] = pair[31:16];
    sent_sq[beam][sample] = pair[15:0];
    drive(1'b1, pair, beam, sample, monitor, first, last);
  endtask

  // A ping: every beam of the list for each sample, at the full slice rate
  // with random even gaps
  task automatic ping(int beams [$], pattern_t patterns [$], int samples, int monitored,
                      int gap_percent);
    for (int n = 0; n < samples; n++) begin
      for (int i = 0; i < beams.size(); i++) begin
        int  spacing;
        bit  first;
        bit  last;
        spacing = 8;
        if ($urandom_range(0, 99) < gap_percent) begin
          spacing = 8 + 2 * $urandom_range(1, 12);
        end
        first = (n == 0 && i == 0);
        last  = (n == samples - 1 && i == beams.size() - 1 && $urandom_range(0, 1) != 0);
        send(beams[i], n, make_pair(patterns[i]), beams[i] == monitored, spacing, first, last);
      end
    end
    if (!bc_in_end) begin
      idle($urandom_range(0, 5));
      drive(1'b0, '0, 0, 0, 1'b0, 1'b0, 1'b1);
    end
  endtask

  initial begin
    int seed;
    int beams_a [$];
    int beams_b [$];
    int beams_c [$];
    pattern_t patterns_a [$];
    pattern_t patterns_b [$];
    pattern_t patterns_c [$];

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    last_start -= $urandom_range(0, 1);

    // Reset with the bus moving
    repeat (12) begin
      drive(1'b0, '0, 0, 0, 1'b0, 1'b0, 1'b0);
    end
    @(negedge clk);
    rst_n        = 1'b1;
    release_edge = edge_count;
    checking     = 1'b1;
    idle(3 + $urandom_range(0, 1));

    // Ping A: random data, gaps, an odd or even start phase
    beams_a    = '{0, 63, 17, 42, 5, 30};
    patterns_a = '{RANDOM, RANDOM, SIGN_FULL, RANDOM, SMALL, RANDOM};
    ping(beams_a, patterns_a, 20, 17, 25);
    idle(20 + $urandom_range(0, 9));

    // Ping B: full scale, the same beams over the sums of ping A
    beams_b    = '{0, 63, 17, 42, 5, 30, 11};
    patterns_b = '{LOW_FULL, HIGH_FULL, SIGN_FULL, RANDOM, LOW_FULL, SIGN_FULL, RANDOM};
    ping(beams_b, patterns_b, 18, 63, 0);
    idle(17);

    // Ping C: one beam back to back, the tightest read-modify-write reuse
    beams_c    = '{42};
    patterns_c = '{RANDOM};
    ping(beams_c, patterns_c, 24, -1, 10);

    idle(30);
    checking = 1'b0;

    $display("checked %0d lag values, %0d power words, %0d window writes, %0d mark cycles",
             lag_checks, pow_checks, win_checks, mark_checks);
    if (slots.size() != 0) begin
      fail($sformatf("%0d slots never reached the lag stream", slots.size()));
    end
    if (lag_checks != LAGS * (20 * 6 + 18 * 7 + 24) || pow_checks != 20 * 6 + 18 * 7 + 24) begin
      fail("not every slot was checked");
    end
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d mismatches", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
