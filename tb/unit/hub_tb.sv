// ======================================================================
// hub_tb.sv : unit test of the hub with slice stand-ins
// ======================================================================

`timescale 1ns/1ps

module hub_tb;

  import bdu_pkg::*;

  localparam int          PING_SAMPLES = 16;
  localparam longint      WATCHDOG_NS  = 64'd20_000_000;
  localparam logic [31:0] ID_VALUE     = {16'h5342, 8'h01, 8'(LAGS)};

  // ======================================================================
  // Device under test
  // ======================================================================

  logic              clk;
  logic              rst_n;
  logic              pclk;
  logic              presetn;
  logic              scan_clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              psel;
  logic              penable;
  logic              pwrite;
  logic [11:0]       paddr;
  logic [31:0]       pwdata;
  logic [31:0]       prdata;
  logic              pready;
  logic              pslverr;
  logic              bf_valid;
  logic              bf_ready;
  logic [63:0]       bf_data;
  logic              bf_first;
  logic              bf_last;
  logic              det_valid;
  logic              det_ready;
  logic [63:0]       det_data;
  logic              det_kind;
  logic              det_last;

  bdu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .bf_valid    (bf_valid),
    .bf_ready    (bf_ready),
    .bf_data     (bf_data),
    .bf_first    (bf_first),
    .bf_last     (bf_last),
    .det_valid   (det_valid),
    .det_ready   (det_ready),
    .det_data    (det_data),
    .det_kind    (det_kind),
    .det_last    (det_last)
  );

  // Asynchronous clocks: 8 ns core, 20 ns APB with an offset, 40 ns scan
  initial clk = 1'b0;
  always #4 clk = ~clk;

  initial begin
    pclk = 1'b0;
    #3;
    forever #10 pclk = ~pclk;
  end

  initial scan_clk = 1'b0;
  always #20 scan_clk = ~scan_clk;

  initial begin
    #(WATCHDOG_NS);
    $error("hub_tb: watchdog");
    $finish;
  end

  // ======================================================================
  // Bookkeeping
  // ======================================================================

  int errors;
  int checks;
  int unsigned seed;

  task automatic fail(input string what);
    errors++;
    $error("hub_tb: %s at %0t", what, $time);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      fail($sformatf("%s = %08h, expected %08h", what, got, want));
    end
  endtask

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] h;
    h = value ^ (value >> 31);
    h = h * 64'hBF58_476D_1CE4_E5B9;
    h = h ^ (h >> 29);
    h = h * 64'h94D0_49BB_1331_11EB;
    return h ^ (h >> 32);
  endfunction

  // Pairs with range positions next to both clamps on two beams in 16
  function automatic logic [63:0] make_pair(input int ping, input int beam, input int sample);
    logic [63:0] h;
    h = mix64({16'(ping), 16'(beam), 16'(sample), 16'h5A5A});
    if (beam % 16 == 0) begin
      h[23:0] = 24'h00_0020;
    end else if (beam % 16 == 1) begin
      h[23:0] = 24'hFF_FFE0;
    end
    return h;
  endfunction

  // Table entries with offsets that push those two beams into the clamps
  function automatic logic [31:0] make_entry(input int beam, input int version);
    logic [63:0] h;
    h = mix64({16'(version), 16'(beam), 32'hC0DE_F00D});
    if (beam % 16 == 0) begin
      h[23:0] = 24'hFF_FF00;
    end else if (beam % 16 == 1) begin
      h[23:0] = 24'h00_0100;
    end
    return h[31:0];
  endfunction

  // ======================================================================
  // APB master
  // ======================================================================

  logic [31:0] table_mirror [256];
  logic [31:0] reg_control;
  logic [31:0] reg_gate;
  logic [31:0] reg_threshold;

  // Starts in the pclk cycle after the edge the caller waited for
  task automatic apb_now(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                         output logic [31:0] rdata, output bit err, output bit done);
    int waited;
    waited = 0;
    done   = 1'b0;
    err    = 1'b0;
    rdata  = 32'd0;
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    @(posedge pclk);
    if (presetn) begin
      #1 penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          break;
        end
        if (pready) begin
          rdata = prdata;
          err   = pslverr;
          done  = 1'b1;
          break;
        end
        waited++;
        if (waited > 4000) begin
          fail($sformatf("APB access to %03h never completed", addr));
          break;
        end
      end
    end
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit err);
    bit done;
    @(posedge pclk);
    apb_now(write, addr, wdata, rdata, err, done);
    if (!done) begin
      fail($sformatf("APB access to %03h abandoned", addr));
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input bit want_err);
    logic [31:0] rdata;
    bit          err;
    apb(1'b1, addr, wdata, rdata, err);
    checks++;
    if (err !== want_err) begin
      fail($sformatf("write %03h: pslverr %b, expected %b", addr, err, want_err));
    end
    if (!err) begin
      if (addr == 12'h004) reg_control   = wdata & 32'h0000_FF03;
      if (addr == 12'h008) reg_gate      = wdata;
      if (addr == 12'h00C) reg_threshold = wdata & 32'h0000_00FF;
      if (addr >= 12'h400 && addr <= 12'h7FC) table_mirror[addr[9:2]] = wdata;
    end
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] want, input bit want_err);
    logic [31:0] rdata;
    bit          err;
    apb(1'b0, addr, 32'd0, rdata, err);
    checks++;
    if (err !== want_err) begin
      fail($sformatf("read %03h: pslverr %b, expected %b", addr, err, want_err));
    end
    expect_equal($sformatf("read %03h", addr), rdata, want);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit err;
    apb(1'b0, addr, 32'd0, rdata, err);
    checks++;
    if (err) begin
      fail($sformatf("read %03h failed", addr));
    end
  endtask

  // ======================================================================
  // Pair source
  // ======================================================================

  int   pings_sent;
  int   max_gap;
  logic pair_calib;

  // Last pairs of the pings that have ended, for the walks still owed
  logic [63:0] ring_pair  [8][256];
  logic        ring_seen  [8][256];
  logic        ring_calib [8];
  int          ring_write;

  logic [63:0] open_pair [256];
  logic        open_seen [256];

  task automatic offer(input logic [63:0] data, input logic first, input logic last);
    int gap;
    gap = (max_gap == 0) ? 0 : int'($urandom(seed) % (max_gap + 1));
    seed = seed + 1;
    if (gap != 0) begin
      #1 bf_valid = 1'b0;
      repeat (gap) @(posedge clk);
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

  // One ping; close_beam below 255 ends it early with bf_last
  task automatic send_ping(input int samples, input int close_beam);
    int ping;
    ping = pings_sent;
    pings_sent++;
    for (int b = 0; b < 256; b++) begin
      open_seen[b] = 1'b0;
    end
    pair_calib = reg_control[1];
    for (int n = 0; n < samples; n++) begin
      for (int b = 0; b < 256; b++) begin
        logic closing;
        closing = (n == samples - 1) && (b == close_beam);
        open_pair[b] = make_pair(ping, b, n);
        open_seen[b] = 1'b1;
        offer(open_pair[b], (n == 0 && b == 0), closing);
        if (closing) begin
          for (int k = 0; k < 256; k++) begin
            ring_pair[ring_write % 8][k] = open_pair[k];
            ring_seen[ring_write % 8][k] = open_seen[k];
          end
          ring_calib[ring_write % 8] = pair_calib;
          ring_write++;
          return;
        end
      end
    end
  endtask

  // Pairs that carry no bf_first
  task automatic send_loose(input int count);
    for (int k = 0; k < count; k++) begin
      offer(make_pair(999, k % 256, 0), 1'b0, k == count - 1);
    end
  endtask

  // ======================================================================
  // Record model
  // ======================================================================

  typedef struct {
    logic [63:0] data;
    logic        last;
  } record_t;

  record_t expected [$];
  int      ends_seen;
  int      walks;
  bit      walk_busy;
  int      readouts;
  int      records_seen;
  int      dropped_walks;
  int      monitor_seen;
  int      monitor_beam;
  int      monitor_lag;
  bit      monitor_strict;
  bit      toggle_due;
  logic    permit_seen;
  bit      out_was_free;
  logic [65:0] out_held;
  int      monitor_first;
  logic [15:0] cfg_gate_start;
  logic [15:0] cfg_gate_end;
  logic [7:0]  cfg_threshold;
  int      firsts_seen;

  function automatic logic [63:0] expected_record(input logic [63:0] pair, input logic seen,
                                                  input logic dropped, input logic calib,
                                                  input int beam, input int ping);
    logic               found;
    logic [23:0]        pos;
    logic [7:0]         qmax;
    logic [1:0]         count;
    logic [31:0]        entry;
    logic signed [26:0] sum;
    logic [23:0]        cal;
    logic               low_quality;
    found = ~dropped & seen & pair[32];
    pos   = found ? pair[23:0] : 24'd0;
    qmax  = found ? pair[31:24] : 8'd0;
    count = found ? pair[34:33] : 2'd0;
    entry = table_mirror[beam];
    sum   = $signed({3'b000, pos}) + $signed({{3{entry[23]}}, entry[23:0]});
    if (!found) begin
      cal = 24'd0;
    end else if (!calib) begin
      cal = pos;
    end else if (sum < 0) begin
      cal = 24'd0;
    end else if (sum > 27'sh0FF_FFFF) begin
      cal = 24'hFF_FFFF;
    end else begin
      cal = sum[23:0];
    end
    low_quality = found & calib & (qmax < entry[31:24]);
    return {cal, qmax, 8'(beam), 16'(ping), 1'b0, count, 2'b00, low_quality, dropped, found};
  endfunction

  // A walk starts when a ping has ended and the previous readout is done.
  // With more than one ping owed the slices send the older ping dropped.
  task automatic start_walk();
    bit      dropped;
    int      slot;
    record_t r;
    dropped = (ends_seen - walks) > 1;
    slot    = walks % 8;
    if (dropped) begin
      dropped_walks++;
    end
    for (int b = 0; b < 256; b++) begin
      r.data = expected_record(ring_pair[slot][b], ring_seen[slot][b], dropped,
                               ring_calib[slot], b, walks);
      r.last = (b == 255);
      expected.push_back(r);
    end
    walks++;
    walk_busy = 1'b1;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected.delete();
      ends_seen    = 0;
      walks        = 0;
      walk_busy    = 1'b0;
      readouts     = 0;
      toggle_due   = 1'b0;
      permit_seen  = 1'b0;
        out_was_free = 1'b1;
    end else begin
      record_t r;

      // Permit toggles once, in the cycle after the last record is taken
      checks++;
      if ((dut.u_slice0.bc_in_permit !== permit_seen) != toggle_due) begin
        fail("permit toggle");
      end
      permit_seen = dut.u_slice0.bc_in_permit;
      toggle_due  = 1'b0;

      // Configuration bus at the first pair of a ping, at the far slice
      if (dut.u_slice3.bc_in_first) begin
        firsts_seen++;
        checks++;
        if (dut.u_slice3.cfg_in_gate_start !== cfg_gate_start ||
            dut.u_slice3.cfg_in_gate_end !== cfg_gate_end ||
            dut.u_slice3.cfg_in_threshold !== cfg_threshold) begin
          fail("configuration bus at bf_first");
        end
      end

      if (dut.u_slice0.bc_in_end) begin
        ends_seen++;
        if (!walk_busy) begin
          start_walk();
        end
      end

      // A record stays unchanged until it is taken
      if (!out_was_free) begin
        checks++;
        if (det_valid !== 1'b1 || {det_kind, det_last, det_data} !== out_held) begin
          fail("record changed before it was taken");
        end
      end

      // Monitor record passing a detection record that waits in the hub
      if (det_valid && det_kind && out_was_free && dut.u_detbuf.head_valid) begin
        monitor_first++;
      end

      if (det_valid && det_kind && out_was_free) begin
        // Monitor record: on det_* in the cycle after edge W + p + 2
        monitor_seen++;
        checks++;
        if (det_data[63:32] !== dut.u_slice0.cycle - 32'(monitor_beam % 4) - 32'd2) begin
          fail($sformatf("monitor record of edge %0d seen at count %0d",
                         det_data[63:32], dut.u_slice0.cycle));
        end
        // Records dropped at a stalled output break the lag sequence
        if (!monitor_strict) begin
          monitor_lag = int'(det_data[10:8]);
        end
        if (det_data[5:0] !== 6'(monitor_beam / 4) || det_data[10:8] !== 3'(monitor_lag)) begin
          fail($sformatf("monitor record beam %0d lag %0d, expected %0d %0d",
                         det_data[5:0], det_data[10:8], monitor_beam / 4, monitor_lag));
        end
        if (det_last !== (monitor_lag == LAGS - 1)) begin
          fail("det_last on a monitor record");
        end
        monitor_lag = (monitor_lag + 1) % LAGS;
      end

      if (det_valid && det_ready && !det_kind) begin
        records_seen++;
        checks++;
        if (expected.size() == 0) begin
          fail("unexpected detection record");
        end else begin
          r = expected.pop_front();
          if (det_data !== r.data || det_last !== r.last) begin
            fail($sformatf("record %016h last %b, expected %016h last %b",
                           det_data, det_last, r.data, r.last));
          end
        end
        if (det_last) begin
          readouts++;
          toggle_due = 1'b1;
          walk_busy  = 1'b0;
          if (ends_seen > walks) begin
            start_walk();
          end
        end
      end

      out_was_free = !det_valid || det_ready;
      out_held     = {det_kind, det_last, det_data};
    end
  end

  // ======================================================================
  // Sequences
  // ======================================================================

  task automatic core_reset(input int cycles);
    #1 rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    #1 presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #1 presetn = 1'b1;
  endtask

  // Mirror of the pclk registers after an APB reset
  task automatic mirror_reset();
    reg_control   = 32'h0000_0000;
    reg_gate      = 32'hFFFF_0000;
    reg_threshold = 32'h0000_0000;
  endtask

  // Expected active configuration from the registers at bf_first
  task automatic stage_expected();
    cfg_gate_start = reg_gate[15:0];
    cfg_gate_end   = reg_gate[31:16];
    cfg_threshold  = reg_threshold[7:0];
    monitor_beam   = int'(reg_control[15:8]);
    monitor_lag    = 0;
  endtask

  task automatic ping(input int samples, input int close_beam);
    stage_expected();
    send_ping(samples, close_beam);
  endtask

  task automatic wait_idle(input int limit_cycles);
    int waited;
    waited = 0;
    // The end of the last ping reaches the slices a few cycles after its pair
    repeat (16) @(posedge clk);
    while ((expected.size() != 0 || walk_busy || ends_seen > walks) && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    checks++;
    if (waited >= limit_cycles) begin
      fail($sformatf("%0d records still expected", expected.size()));
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic wait_core_up();
    int waited;
    waited = 0;
    while (dut.u_clkrst.core_up !== 1'b1 && waited < 1000) begin
      @(posedge pclk);
      waited++;
    end
  endtask

  task automatic check_counters(input int want_pings, input int want_framing,
                                input int want_drops_det, input int want_drops_mon);
    apb_check(12'h010, 32'(want_pings), 1'b0);
    apb_check(12'h014, 32'(want_framing), 1'b0);
    apb_check(12'h018, {16'(want_drops_mon), 16'(want_drops_det)}, 1'b0);
  endtask

  task automatic load_table(input int version);
    for (int b = 0; b < 256; b++) begin
      apb_write(12'h400 + 12'(b * 4), make_entry(b, version), 1'b0);
    end
  endtask

  // ======================================================================
  // Cases
  // ======================================================================

  // APB access in the first cycle after each reset
  task automatic case_first_cycle();
    logic [31:0] rdata;
    bit          err;
    bit          done;

    // APB reset released last: a core access waits for the resend
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (20) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (20) @(posedge clk);
    @(posedge pclk);
    #1 presetn = 1'b1;
    repeat (2) @(posedge pclk);
    apb_now(1'b1, 12'h00C, 32'h0000_0011, rdata, err, done);
    checks++;
    if (!done || err) begin
      fail("threshold write in the first cycle after the APB reset");
    end
    reg_threshold = 32'h11;
    @(posedge pclk);
    apb_now(1'b0, 12'h000, 32'd0, rdata, err, done);
    expect_equal("ID", rdata, ID_VALUE);

    // A transfer that starts while the reset synchronizer still holds
    apb_reset(4);
    apb_now(1'b0, 12'h00C, 32'd0, rdata, err, done);
    checks++;
    if (!done || err) begin
      fail("read in the cycle after presetn rises");
    end
    expect_equal("THRESHOLD after the APB reset", rdata, 32'd0);
    apb_reset(4);
    apb_now(1'b1, 12'h00C, 32'h0000_0011, rdata, err, done);
    checks++;
    if (!done || err) begin
      fail("write in the cycle after presetn rises");
    end

    // Core reset alone: in reset the access fails at once
    core_reset(20);
    @(posedge pclk);
    apb_now(1'b0, 12'h010, 32'd0, rdata, err, done);
    checks++;
    if (!done || !err) begin
      fail("PINGS read while the core is seen in reset");
    end

    // First cycle in which the pclk side sees the core up
    wait_core_up();
    apb_now(1'b0, 12'h010, 32'd0, rdata, err, done);
    checks++;
    if (!done || err || rdata !== 32'd0) begin
      fail("PINGS read in the first cycle after the core reset");
    end

    // The resend kept the threshold written before the core reset
    apb_check(12'h00C, 32'h11, 1'b0);
  endtask

  task automatic case_map();
    mirror_reset();
    apb_reset(4);
    apb_check(12'h000, ID_VALUE, 1'b0);
    apb_check(12'h004, 32'h0000_0000, 1'b0);
    apb_check(12'h008, 32'hFFFF_0000, 1'b0);
    apb_check(12'h00C, 32'h0000_0000, 1'b0);
    check_counters(0, 0, 0, 0);

    // Read-write fields and ignored bits
    apb_write(12'h004, 32'hFFFF_FFFF, 1'b0);
    apb_check(12'h004, 32'h0000_FF03, 1'b0);
    apb_write(12'h008, 32'h1234_5678, 1'b0);
    apb_check(12'h008, 32'h1234_5678, 1'b0);
    apb_write(12'h00C, 32'hFFFF_FF5A, 1'b0);
    apb_check(12'h00C, 32'h0000_005A, 1'b0);
    apb_write(12'h004, 32'h0000_0000, 1'b0);

    // Read-only registers
    apb_write(12'h000, 32'h1, 1'b1);
    apb_write(12'h010, 32'h1, 1'b1);
    apb_write(12'h014, 32'h1, 1'b1);
    apb_write(12'h018, 32'h1, 1'b1);
    apb_check(12'h000, ID_VALUE, 1'b0);

    // Unmapped and unaligned addresses
    apb_check(12'h01C, 32'd0, 1'b1);
    apb_check(12'h020, 32'd0, 1'b1);
    apb_check(12'h3FC, 32'd0, 1'b1);
    apb_check(12'h800, 32'd0, 1'b1);
    apb_check(12'hFFC, 32'd0, 1'b1);
    apb_check(12'h002, 32'd0, 1'b1);
    apb_check(12'h401, 32'd0, 1'b1);
    apb_write(12'h01C, 32'h1, 1'b1);
    apb_write(12'h900, 32'h1, 1'b1);
    apb_write(12'h406, 32'h1, 1'b1);

    // Scan chains run from scan_in through the four slices in a row
    #1 scan_in = 8'hA5;
    #1;
    expect_equal("scan_out", 32'(scan_out), 32'h5A);
    scan_in = '0;
  endtask

  task automatic case_table();
    load_table(1);
    for (int b = 0; b < 256; b++) begin
      apb_check(12'h400 + 12'(b * 4), make_entry(b, 1), 1'b0);
    end
  endtask

  // Pings with calibration off and on, gaps, and an early bf_last
  task automatic case_traffic();
    int base;
    base = readouts;
    apb_write(12'h008, 32'h0200_0010, 1'b0);
    apb_write(12'h00C, 32'h0000_0040, 1'b0);
    max_gap = 0;
    ping(PING_SAMPLES, 255);
    apb_write(12'h004, 32'h0000_0002, 1'b0);
    apb_write(12'h008, 32'h0300_0020, 1'b0);
    max_gap = 3;
    ping(PING_SAMPLES, 255);
    max_gap = 1;
    ping(PING_SAMPLES, 200);
    wait_idle(40000);
    checks++;
    if (readouts - base != 3) begin
      fail("three pings read out");
    end
    check_counters(readouts, 1, 0, 0);
  endtask

  // Monitor latency and priority for a beam of each slice
  task automatic case_monitor();
    int sent;
    max_gap = 0;
    for (int p = 0; p < 4; p++) begin
      apb_write(12'h004, {16'd0, 8'(4 * (p + 5) + p), 6'd0, 1'b1, 1'b1}, 1'b0);
      ping(PING_SAMPLES, 255);
    end
    apb_write(12'h004, 32'h0000_0000, 1'b0);
    ping(PING_SAMPLES, 255);
    wait_idle(40000);
    sent = dut.u_slice0.monitor_sent + dut.u_slice1.monitor_sent +
           dut.u_slice2.monitor_sent + dut.u_slice3.monitor_sent;
    checks++;
    if (sent != 4 * PING_SAMPLES * LAGS || monitor_seen != sent) begin
      fail($sformatf("%0d monitor records sent, %0d seen", sent, monitor_seen));
    end
    check_counters(readouts, 1, 0, 0);
    $display("hub_tb: %0d monitor records went ahead of a waiting detection record",
             monitor_first);
    checks++;
    if (monitor_first == 0) begin
      fail("no monitor record met a waiting detection record");
    end
  endtask

  // Stalled output: dropped monitor records and a walk sent dropped
  task automatic case_stall();
    int sent_before;
    int seen_before;
    int sent;
    int drops_before;
    sent_before = dut.u_slice0.monitor_sent + dut.u_slice1.monitor_sent +
                  dut.u_slice2.monitor_sent + dut.u_slice3.monitor_sent;
    seen_before  = monitor_seen;
    drops_before = dropped_walks;
    monitor_strict = 1'b0;
    max_gap = 0;
    // The three pings differ in calibration, so the readout of the last
    // one shows whether its own setting was kept while two were owed
    apb_write(12'h004, {16'd0, 8'd9, 6'd0, 1'b0, 1'b1}, 1'b0);
    ping(PING_SAMPLES, 255);
    #1 det_ready = 1'b0;
    apb_write(12'h004, {16'd0, 8'd9, 6'd0, 1'b1, 1'b1}, 1'b0);
    ping(PING_SAMPLES, 255);
    apb_write(12'h004, {16'd0, 8'd9, 6'd0, 1'b0, 1'b1}, 1'b0);
    ping(PING_SAMPLES, 255);
    repeat (2000) @(posedge clk);

    // Random ready while the stalled pings drain
    while (expected.size() != 0 || walk_busy || ends_seen > walks) begin
      @(posedge clk);
      #1 det_ready = ($urandom(seed) % 4) != 0;
      seed = seed + 1;
    end
    #1 det_ready = 1'b1;
    wait_idle(40000);
    monitor_strict = 1'b1;
    apb_write(12'h004, 32'h0000_0000, 1'b0);
    sent = dut.u_slice0.monitor_sent + dut.u_slice1.monitor_sent +
           dut.u_slice2.monitor_sent + dut.u_slice3.monitor_sent - sent_before;
    checks++;
    if (dropped_walks - drops_before != 1) begin
      fail("one walk sent dropped");
    end
    check_counters(readouts, 1, 256, sent - (monitor_seen - seen_before));
    $display("hub_tb: stall case dropped %0d of %0d monitor records",
             sent - (monitor_seen - seen_before), sent);
    checks++;
    if (sent == monitor_seen - seen_before) begin
      fail("no monitor record was dropped");
    end
  endtask

  // Register access to the table while a ping is read out
  task automatic case_table_during_readout();
    logic [31:0] rdata;
    bit          err;
    bit          done;
    bit          go;
    int          base;
    base = records_seen;
    apb_write(12'h004, 32'h0000_0002, 1'b0);
    fork
      ping(PING_SAMPLES, 255);
      begin
        // A read while the readout takes the table in every cycle
        while (records_seen < base + 1) begin
          @(posedge clk);
        end
        apb_check(12'h400 + 12'(4 * 100), table_mirror[100], 1'b0);

        // Then rewrite entries of beams already out, and read others
        while (records_seen < base + 40) begin
          @(posedge clk);
        end
        for (int b = 0; b < 16; b++) begin
          apb_write(12'h400 + 12'(b * 4), make_entry(b, 2), 1'b0);
          apb_check(12'h400 + 12'(4 * (200 + b)), table_mirror[200 + b], 1'b0);
          if (b == 0) begin
            checks++;
            if (records_seen >= base + 256) begin
              fail("table accesses did not overlap the readout");
            end
          end
        end
      end
    join
    ping(PING_SAMPLES, 255);

    // APB reset during a table write in a readout, on a beam already out:
    // the entry is then either old or new
    base = records_seen;
    go   = 1'b0;
    fork
      ping(PING_SAMPLES, 255);
      begin
        while (records_seen < base + 16) begin
          @(posedge clk);
        end
        @(posedge pclk);
        go = 1'b1;
        apb_now(1'b1, 12'h400 + 12'(4 * 3), 32'h1234_5678, rdata, err, done);
        checks++;
        if (done) begin
          fail("table write completed across an APB reset");
        end
        while (!presetn) begin
          @(posedge pclk);
        end
        mirror_reset();

        // Read back before this ping ends, whose records use the entry
        apb_read(12'h400 + 12'(4 * 3), rdata);
        checks++;
        if (rdata !== table_mirror[3] && rdata !== 32'h1234_5678) begin
          fail("table entry after an abandoned write");
        end
        table_mirror[3] = rdata;
      end
      begin
        while (!go) begin
          @(posedge pclk);
        end
        #150;
        apb_reset(4);
      end
    join
    wait_idle(40000);
  endtask

  // Core reset alone while a record waits on det_* and while pairs flow
  task automatic case_core_reset_traffic();
    fork
      ping(PING_SAMPLES, 255);
      begin
        while (!(det_valid && !det_kind)) begin
          @(posedge clk);
        end
        #1 det_ready = 1'b0;
        repeat (30) @(posedge clk);
        #1 rst_n = 1'b0;
        #1;
        checks++;
        if (det_valid !== 1'b0 || bf_ready !== 1'b0) begin
          fail("det_valid and bf_ready in core reset");
        end
        repeat (20) @(posedge clk);
        #1 rst_n = 1'b1;
        det_ready = 1'b1;
      end
    join
    // The reset cut the next ping, so its pairs are discarded until bf_first
    wait_core_up();
    send_loose(300);
    apb_check(12'h004, reg_control, 1'b0);
    ring_write = 0;
    pings_sent = 0;
    ping(PING_SAMPLES, 255);
    wait_idle(40000);
    check_counters(1, 0, 0, 0);

    // Core reset in the middle of a ping
    fork
      ping(PING_SAMPLES, 255);
      begin
        repeat (3000) @(posedge clk);
        core_reset(20);
      end
    join
    wait_core_up();
    ring_write = 0;
    pings_sent = 0;
    ping(PING_SAMPLES, 255);
    wait_idle(40000);
    check_counters(1, 0, 0, 0);
  endtask

  // APB reset alone in mid-traffic: the ping goes on with its configuration
  // and the next one takes the reset values
  task automatic case_apb_reset_traffic();
    apb_write(12'h008, 32'h0100_0008, 1'b0);
    apb_write(12'h004, 32'h0000_0002, 1'b0);
    fork
      ping(PING_SAMPLES, 255);
      begin
        repeat (2000) @(posedge clk);
        apb_reset(5);
        mirror_reset();
      end
    join
    ping(PING_SAMPLES, 255);
    wait_idle(40000);
    apb_check(12'h004, 32'h0000_0000, 1'b0);
    apb_check(12'h008, 32'hFFFF_0000, 1'b0);
  endtask

  // A reset at every offset of a handshake, for three kinds of access
  task automatic case_sweep();
    logic [31:0] rdata;
    logic [31:0] want;
    bit          err;
    bit          done;
    int          aborted;
    int          failed;
    int          completed;
    aborted   = 0;
    failed    = 0;
    completed = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int op = 0; op < 4; op++) begin
        for (int offset = 0; offset < 48; offset++) begin
          logic [11:0] addr;
          logic [31:0] wdata;
          bit          write;
          write = (op == 1) || (op == 3);
          case (op)
            0:       addr = 12'h400 + 12'(offset * 4);
            1:       addr = 12'h00C;
            2:       addr = 12'h014;
            default: addr = 12'h400 + 12'(offset * 4 + 64 * 4);
          endcase
          wdata = (op == 3) ? make_entry(offset, 4) : 32'(offset);
          want  = (op == 0) ? table_mirror[offset] : 32'd0;
          @(posedge pclk);
          fork
            apb_now(write, addr, wdata, rdata, err, done);
            begin
              #(offset * 6 + 2);
              if (kind == 0) begin
                core_reset(18);
              end else begin
                apb_reset(4);
              end
            end
          join
          if (!done) begin
            aborted++;
          end else if (err) begin
            failed++;
          end else begin
            completed++;
            if (!write) begin
              expect_equal("read across a reset", rdata, want);
            end
          end
          wait_core_up();
          repeat (4) @(posedge pclk);
          if (op == 3) begin
            // A table write either happened whole or not at all
            apb_read(addr, rdata);
            checks++;
            if (done && !err && rdata !== wdata) begin
              fail("table write lost");
            end
            if (rdata !== wdata && rdata !== table_mirror[addr[9:2]]) begin
              fail("table entry after a write across a reset");
            end
            table_mirror[addr[9:2]] = rdata;
          end
          if (kind == 1) begin
            mirror_reset();
          end else if (op == 1 && !err) begin
            reg_threshold = wdata;
          end else if (op == 1) begin
            // A failed write may have reached the register before the
            // reset was seen; the resend then carried it to the core
            apb_read(12'h00C, rdata);
            checks++;
            if (rdata !== reg_threshold && rdata !== wdata) begin
              fail("threshold after a failed write");
            end
            reg_threshold = rdata;
          end

          // The handshake works again after the reset
          apb_write(12'h400 + 12'(offset * 4), make_entry(offset, 3), 1'b0);
          apb_check(12'h400 + 12'(offset * 4), make_entry(offset, 3), 1'b0);
          apb_check(12'h014, 32'd0, 1'b0);
          apb_check(12'h00C, reg_threshold, 1'b0);
        end
      end
    end
    // No other entry of the table was touched
    for (int b = 0; b < 256; b++) begin
      apb_check(12'h400 + 12'(b * 4), table_mirror[b], 1'b0);
    end
    $display("hub_tb: sweep: %0d completed, %0d ended with pslverr, %0d abandoned",
             completed, failed, aborted);
    checks++;
    if (completed == 0 || failed == 0 || aborted == 0) begin
      fail("sweep did not reach every outcome");
    end
  endtask

  // ======================================================================
  // Run
  // ======================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    errors        = 0;
    checks        = 0;
    records_seen  = 0;
    dropped_walks = 0;
    monitor_seen  = 0;
    monitor_first = 0;
    firsts_seen   = 0;
    pings_sent    = 0;
    ring_write    = 0;
    max_gap       = 0;
    rst_n         = 1'b1;
    presetn       = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    psel          = 1'b0;
    penable       = 1'b0;
    pwrite        = 1'b0;
    paddr         = 12'd0;
    pwdata        = 32'd0;
    bf_valid      = 1'b0;
    bf_data       = 64'd0;
    bf_first      = 1'b0;
    bf_last       = 1'b0;
    det_ready     = 1'b1;
    monitor_strict = 1'b1;
    monitor_beam   = 0;
    monitor_lag   = 0;
    mirror_reset();
    stage_expected();

    case_first_cycle();
    $display("hub_tb: first cycle after reset done, %0d checks", checks);
    case_map();
    case_table();
    $display("hub_tb: register map and table done, %0d checks", checks);
    case_traffic();
    $display("hub_tb: traffic done, %0d records", records_seen);
    case_monitor();
    $display("hub_tb: monitor done, %0d monitor records", monitor_seen);
    case_stall();
    case_table_during_readout();
    $display("hub_tb: stall and table during readout done, %0d records", records_seen);
    case_core_reset_traffic();
    case_apb_reset_traffic();
    $display("hub_tb: resets in traffic done, %0d records", records_seen);
    case_sweep();

    $display("hub_tb: %0d detection records, %0d monitor records, %0d pings opened",
             records_seen, monitor_seen, firsts_seen);
    if (errors == 0) begin
      $display("hub_tb: %0d passed, 0 failed", checks);
    end else begin
      $error("hub_tb: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

endmodule
