// ======================================================================
// bdu_tb.sv : self-checking top-level testbench
// ======================================================================

`timescale 1ns / 1ps

module bdu_tb;

  import bdu_pkg::*;
  import bdu_tb_pkg::*;

  // ====================================================================
  // Block ports
  // ====================================================================
  logic              clk;
  logic              rst_n;
  logic              pclk;
  logic              presetn;
  logic              scan_clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              apb_psel;
  logic              apb_penable;
  logic              apb_pwrite;
  logic [11:0]       apb_paddr;
  logic [31:0]       apb_pwdata;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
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
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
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

  // ====================================================================
  // Limits of the bench
  // ====================================================================
  localparam int  ERROR_LIMIT         = 10;
  localparam int  APB_WAIT_LIMIT      = 2000;
  localparam int  SOURCE_STUCK_CYCLES = 20000;
  localparam int  RECORD_STUCK_CYCLES = 40000;
  localparam int  QUIET_CYCLES        = 400;
  localparam int  READY_TRIES         = 64;
  localparam int  WATCHDOG_US         = 10000;

  // Reset events set off a falling clk edge come 10 ps before a quarter
  // period after it. A release there is then RELEASE_MARGIN or more ahead
  // of the next rising edge at any period.
  localparam real RESET_PHASE_LEAD_NS = 0.01;

  // One step of the time precision, to judge a port just after the time
  // step of an event
  localparam real SETTLE_NS = 0.001;

  // ====================================================================
  // Run settings and results
  // ====================================================================
  int          edge_count;
  int          release_edge;
  realtime     clk_rise_ns;
  realtime     pclk_rise_ns;
  int          ready_release_edge;
  bit          ready_owed;
  bit          ready_exact;
  int          ready_exact_resets;
  int          ready_resets;
  int          ready_edges_max;
  int          core_resets;
  realtime     rst_n_fall_ns;
  bit          reset_at_edge;
  bit          core_reset_seen;
  bit          apb_reset_seen;
  bit          registers_done;
  string       test_name;
  string       case_dir;
  string       case_choice;
  real         clk_period_ns;
  real         pclk_phase_ns;
  int unsigned seed;
  int          watchdog_us;
  int unsigned test_random;
  int unsigned sink_random;

  int          errors;
  bit          finished;
  int          cases_run;
  int          detections_checked;
  int          monitor_checked;
  int          total_accepted;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (ready_resets > 0)
      $display("NOTE bf_ready high at most %0d rising clk edges after rst_n rose, over %0d resets, %0d of them timed exactly",
               ready_edges_max, ready_resets, ready_exact_resets);
    $display("SUMMARY test=%s cases=%0d pairs=%0d detections=%0d monitor=%0d errors=%0d edges=%0d",
             test_name, cases_run, total_accepted, detections_checked, monitor_checked, errors, edge_count);
    if (errors == 0 && cases_run + registers_done > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("BENCH ERROR at %0t edge %0d: %s", $time, edge_count, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endfunction

  // xorshift32, one state for the test thread and one for the sink
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random(test_random) % unsigned'(high - low + 1));
  endfunction

  // ====================================================================
  // Case data
  // ====================================================================
  logic [65:0] pairs        [MAX_PAIRS];
  logic [31:0] pair_info    [MAX_PAIRS];
  int          accept_edge  [MAX_PAIRS];
  logic [31:0] config_main  [CONFIG_WORDS];
  logic [31:0] config_next  [CONFIG_WORDS];
  logic [31:0] calib_next   [BEAMS];
  logic [63:0] det_expect   [MAX_RECORDS];
  logic [63:0] det_alt      [BEAMS];
  logic [63:0] mon_expect   [MAX_MONITOR];
  logic [31:0] mon_pair     [MAX_MONITOR];
  logic [31:0] counts       [4];
  int          ping_samples [MAX_PINGS];
  int          ping_close   [MAX_PINGS];
  int          hold_expect  [16];

  string       case_name;
  bit          has_config_next;
  bit          has_calib_next;
  int          pair_total;
  int          det_total;
  int          mon_total;
  int          ping_total;
  int          framing_expect;

  // ====================================================================
  // Edges and resets
  // ====================================================================
  always @(posedge clk) begin
    edge_count    <= edge_count + 1;
    reset_at_edge <= !rst_n;
  end

  // The time of the last fall of rst_n. The bench drops rst_n only through
  // drop_rst_n, which keeps the time first, so that a check running in the
  // same time step as the fall sees it whichever process the simulator
  // runs first. The monitor keeps it too, for a fall from anywhere else.
  always @(negedge rst_n) begin
    core_resets   = core_resets + 1;
    rst_n_fall_ns = $realtime;
  end

  function automatic void drop_rst_n();
    rst_n_fall_ns = $realtime;
    rst_n         = 1'b0;
  endfunction

  // rst_n low, and fallen in an earlier time step than this one. bf_ready
  // and det_valid are 0 from the end of the time step in which rst_n
  // falls. Within that time step a check at a clk edge can run before the
  // cleared registers show, so every check that reads a port against rst_n
  // low judges it only once this holds.
  function automatic bit rst_n_low_settled();
    return (rst_n === 1'b0) && ($realtime > rst_n_fall_ns);
  endfunction

  // Time since the last rising clk edge, in [0, period). At an instant on
  // a rising edge it is 0 whether or not the clock has run yet in that
  // time step. Edges are rounded to 1 ps, so the period between two of
  // them can differ from clk_period_ns by 1 ps.
  localparam real EDGE_TOLERANCE_NS = 0.002;

  function automatic realtime clk_offset_ns();
    realtime offset;
    offset = $realtime - clk_rise_ns;
    if (offset >= clk_period_ns - EDGE_TOLERANCE_NS)
      offset = offset - clk_period_ns;
    if (offset < 0.0)
      offset = 0.0;
    return offset;
  endfunction

  // Outputs during and after reset
  function automatic void check_outputs_low();
    if (bf_ready !== 1'b0)
      fail("bf_ready is not low while rst_n is low");
    if (det_valid !== 1'b0)
      fail("det_valid is not low while rst_n is low");
  endfunction

  // At an edge in the time step of the fall, the outputs are judged one
  // step of the time precision later.
  always @(negedge clk) begin : core_output_checks
    if (rst_n === 1'b0) begin
      core_reset_seen = 1;
      if (rst_n_low_settled()) begin
        check_outputs_low();
      end else begin
        fork
          begin
            #(SETTLE_NS);
            if (rst_n_low_settled())
              check_outputs_low();
          end
        join_none
      end
    end
    if (core_reset_seen && $isunknown({bf_ready, det_valid, det_kind, det_last}))
      fail($sformatf("control output unknown: bf_ready %b det_valid %b det_kind %b det_last %b",
                     bf_ready, det_valid, det_kind, det_last));
  end

  // No transfer is accepted at a rising clk edge at which rst_n is low.
  // Where rst_n fell in an earlier time step, the ports must show no
  // transfer. Where it falls in the time step of the edge itself, the
  // source and the sink count no transfer at that edge (reset_hit, from
  // core_resets), whatever the ports show.
  always @(posedge clk) begin : core_edge_checks
    if (rst_n_low_settled()) begin
      if (bf_valid === 1'b1 && bf_ready === 1'b1)
        fail("pair accepted at a rising clk edge while rst_n is low");
      if (det_valid === 1'b1 && det_ready === 1'b1)
        fail("detection record taken at a rising clk edge while rst_n is low");
    end
  end

  always @(negedge pclk) begin : apb_output_checks
    if (presetn === 1'b0)
      apb_reset_seen = 1;
    if (apb_reset_seen && $isunknown({apb_pready, apb_pslverr}))
      fail($sformatf("control output unknown: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
  end

  // Output timing
  // A reset clears its outputs at any time, so each check rests while its
  // reset is low.
  always @(bf_ready or det_valid or det_data or det_kind or det_last) begin : core_output_timing
    if (core_reset_seen && rst_n === 1'b1 && $realtime - clk_rise_ns > OUTPUT_WINDOW * clk_period_ns)
      fail($sformatf("core output changed %0.3f ns after the rising clk edge", $realtime - clk_rise_ns));
  end

  always @(apb_prdata or apb_pready or apb_pslverr) begin : apb_output_timing
    if (apb_reset_seen && presetn === 1'b1 && $realtime - pclk_rise_ns > OUTPUT_WINDOW * PCLK_PERIOD_NS)
      fail($sformatf("APB output changed %0.3f ns after the rising pclk edge", $realtime - pclk_rise_ns));
  end

  // bf_ready after a core reset
  // The edge is exact only for a release clear of the next rising edge. One
  // at the instant of a rising edge or just before it may be taken late.
  always @(posedge rst_n) begin : ready_release
    realtime margin;
    margin             = clk_rise_ns + clk_period_ns - $realtime;
    ready_release_edge = edge_count;
    ready_owed         = 1;
    ready_exact        = ($realtime != clk_rise_ns) && (margin >= RELEASE_MARGIN * clk_period_ns);
  end

  always @(negedge clk) begin : ready_after_reset
    int edges;
    int latest;
    edges  = edge_count - ready_release_edge;
    latest = ready_exact ? READY_RELEASE_EDGE : READY_RELEASE_LATE;
    if (rst_n !== 1'b1) begin
      ready_owed = 0;
    end else if (ready_owed && bf_ready === 1'b1) begin
      ready_owed   = 0;
      ready_resets = ready_resets + 1;
      if (ready_exact)
        ready_exact_resets = ready_exact_resets + 1;
      if (edges > ready_edges_max)
        ready_edges_max = edges;
      if (edges < READY_RELEASE_EDGE)
        fail($sformatf("bf_ready high %0d rising clk edges after rst_n rose, not before edge %0d expected",
                       edges, READY_RELEASE_EDGE));
    end else if (ready_owed && edges >= latest) begin
      fail($sformatf("bf_ready still low %0d rising clk edges after rst_n rose, high from edge %0d expected",
                     edges, latest));
      ready_owed = 0;
    end
  end

  // ====================================================================
  // Pair source
  // ====================================================================
  typedef enum int {SOURCE_IDLE, SOURCE_CASE, SOURCE_TAIL} source_mode_e;

  source_mode_e source_mode;
  int           source_index;
  int           source_tail;
  int           source_next_edge;
  int           source_phase;
  bit           source_gaps;
  bit           source_pause;
  bit           source_hold_first;
  int           source_hold_index;
  bit           source_offering;
  source_mode_e offer_mode;
  int           offer_index;
  bit           offer_taken;
  int           source_resets;
  int           pairs_accepted;
  int           tail_accepted;
  int           first_accept_edge;
  int           last_accept_edge;
  int           stall_cycles;
  bit           hold_active;
  bit           hold_counted;
  logic         ready_before;
  int           hold_length;
  int           hold_seen;
  int           hold_checked [16];

  // Interval to the next offer, with odd gaps in the phases run
  function automatic int pair_interval(input int index);
    int odd_gaps [5] = '{3, 5, 7, 11, 13};
    if (!source_gaps)
      return 2;
    if (index == pair_total / 3)
      return 9;
    if (index % 509 == 200)
      return odd_gaps[(index / 509) % 5];
    return 2;
  endfunction

  function automatic bit case_offer_allowed();
    if (source_index >= pair_total || source_pause)
      return 0;
    if (edge_count + 1 < source_next_edge)
      return 0;
    if (source_index == source_hold_index)
      return 0;
    if (source_hold_first && pairs[source_index][64])
      return 0;
    if (source_phase >= 0 && pairs_accepted == 0 && ((edge_count + 1 - release_edge) % 2) != source_phase)
      return 0;
    return 1;
  endfunction

  // Inputs are driven and outputs sampled at the falling clk edge, so that
  // no sample races the block's registers, also behind a netlist's clock tree.
  always @(negedge clk) begin : source_block
    bit          reset_hit;
    logic [65:0] word;

    reset_hit     = (core_resets != source_resets) || reset_at_edge || (rst_n !== 1'b1);
    source_resets = core_resets;

    // Transfer at the last edge
    if (offer_taken && !reset_hit) begin
      if (offer_mode == SOURCE_CASE) begin
        accept_edge[offer_index] = edge_count;
        if (pairs_accepted == 0)
          first_accept_edge = edge_count;
        last_accept_edge = edge_count;
        pairs_accepted   = pairs_accepted + 1;
        total_accepted   = total_accepted + 1;
        source_index     = offer_index + 1;
        source_next_edge = edge_count + pair_interval(offer_index);
        hold_length      = fate_hold(pair_info[offer_index]);
        hold_counted     = 1;
      end else begin
        // A tail pair after a reset is discarded, so its hold is the normal one
        tail_accepted    = tail_accepted + 1;
        source_tail      = offer_index + 1;
        source_next_edge = edge_count + 2;
        hold_length      = HOLD_NORMAL;
        hold_counted     = 0;
      end
      hold_active     = 1;
      hold_seen       = 0;
      source_offering = 0;
    end

    // bf_ready falls only after a transfer, else a source could stall
    if (!reset_hit && !offer_taken && ready_before === 1'b1 && bf_ready !== 1'b1)
      fail("bf_ready fell with no pair accepted at the last edge");
    ready_before = bf_ready;
    offer_taken  = 0;

    // bf_ready hold after each transfer
    if (reset_hit)
      hold_active = 0;
    if (hold_active) begin
      hold_seen = hold_seen + 1;
      if (hold_seen <= hold_length) begin
        if (bf_ready !== 1'b0) begin
          fail($sformatf("bf_ready high %0d cycles after an accepted pair, hold of %0d expected",
                         hold_seen, hold_length));
          hold_active = 0;
        end
      end else begin
        if (bf_ready !== 1'b1)
          fail($sformatf("bf_ready still low %0d cycles after an accepted pair, hold of %0d expected",
                         hold_seen, hold_length));
        if (hold_counted)
          hold_checked[hold_length] = hold_checked[hold_length] + 1;
        hold_active = 0;
      end
    end

    // Next offer
    if (source_offering && offer_mode != source_mode)
      source_offering = 0;
    if (!source_offering) begin
      if (source_mode == SOURCE_CASE && case_offer_allowed()) begin
        source_offering = 1;
        offer_mode      = SOURCE_CASE;
        offer_index     = source_index;
      end else if (source_mode == SOURCE_TAIL && pair_total > 0 && edge_count + 1 >= source_next_edge) begin
        source_offering = 1;
        offer_mode      = SOURCE_TAIL;
        offer_index     = source_tail;
      end
    end

    if (source_offering) begin
      if (offer_mode == SOURCE_CASE) begin
        word = pairs[offer_index];
      end else begin
        // The tail continues the stream without bf_first
        word     = pairs[offer_index % pair_total];
        word[64] = 1'b0;
      end
      bf_valid = 1'b1;
      bf_data  = word[63:0];
      bf_first = word[64];
      bf_last  = word[65];
    end else begin
      bf_valid = 1'b0;
      bf_data  = '0;
      bf_first = 1'b0;
      bf_last  = 1'b0;
    end

    if (source_offering && offer_mode == SOURCE_CASE && bf_ready !== 1'b1)
      stall_cycles = stall_cycles + 1;
    offer_taken = source_offering && (bf_ready === 1'b1) && (rst_n === 1'b1);
  end

  // ====================================================================
  // Record sink and checks
  // ====================================================================
  typedef enum int {SINK_READY, SINK_RANDOM, SINK_THROTTLE} sink_mode_e;

  sink_mode_e  sink_mode;
  int          sink_percent;
  int          sink_throttle;
  int          sink_low_cycles;
  int          sink_cycle;
  bit          sink_taken;
  int          sink_resets;
  bit          held_valid;
  logic [63:0] held_data;
  logic        held_kind;
  logic        held_last;
  int          held_appear;

  // Expectations of the case attempt
  bit          drops_allowed;
  bit          monitor_exact;
  bit          calib_window;
  int          calib_write_edge [BEAMS];
  int          det_seen;
  int          det_dropped;
  int          ping_dropped [MAX_PINGS];
  int          mon_next;
  int          mon_skipped;
  int          mon_seen;
  int          slot_first_appear;
  int          latency_max;
  int          latency_slots;
  int          calib_old;
  int          calib_new;

  function automatic void expect_restart();
    det_seen      = 0;
    det_dropped   = 0;
    mon_next      = 0;
    foreach (ping_dropped[ping])
      ping_dropped[ping] = 0;
    mon_skipped   = 0;
    mon_seen      = 0;
    latency_max   = -1;
    latency_slots = 0;
    calib_old     = 0;
    calib_new     = 0;
  endfunction

  function automatic logic [31:0] ping_control(input int ping);
    if (ping > 0 && has_config_next)
      return config_next[0];
    return config_main[0];
  endfunction

  function automatic void take_detection(input logic [63:0] data, input logic last, input int appear);
    int          index;
    int          beam;
    int          ping;
    logic [63:0] expected;

    index              = det_seen;
    det_seen           = det_seen + 1;
    detections_checked = detections_checked + 1;
    if (index >= det_total) begin
      fail($sformatf("detection record %0d beyond the %0d of case %s: %016h", index, det_total, case_name, data));
      return;
    end

    beam     = index % BEAMS;
    ping     = index / BEAMS;
    expected = det_expect[index];
    if (last !== (beam == BEAMS - 1))
      fail($sformatf("det_last %b on ping %0d beam %0d", last, ping, beam));
    if (data[31:24] !== 8'(beam) || data[23:8] !== 16'(ping)) begin
      fail($sformatf("record %016h out of order: ping %0d beam %0d expected", data, ping, beam));
      return;
    end

    // Payload of a ping shorter than 16 samples is not specified
    if (ping_samples[ping] < MIN_PING_SAMPLES) begin
      if (data[1] === 1'b1) begin
        det_dropped        = det_dropped + 1;
        ping_dropped[ping] = ping_dropped[ping] + 1;
      end
      return;
    end

    if (data[1] === 1'b1) begin
      if (!drops_allowed)
        fail($sformatf("ping %0d beam %0d dropped while det_ready was high: %016h", ping, beam, data));
      else if (data !== dropped_record(beam, ping))
        fail($sformatf("dropped record with payload on ping %0d beam %0d: %016h", ping, beam, data));
      det_dropped        = det_dropped + 1;
      ping_dropped[ping] = ping_dropped[ping] + 1;
      return;
    end

    if (data === expected) begin
      if (calib_window && ping == 0)
        calib_old = calib_old + 1;
      return;
    end
    if (calib_window && ping == 0 && data === det_alt[beam]) begin
      calib_new = calib_new + 1;
      if (appear < calib_write_edge[beam])
        fail($sformatf("beam %0d used its new CALIB entry before the write of that entry began", beam));
      return;
    end
    fail($sformatf("ping %0d beam %0d: record %016h, expected %016h", ping, beam, data, expected));
  endfunction

  function automatic void take_monitor(input logic [63:0] data, input logic last, input int appear);
    int index;
    int position;
    int pair;
    int beam;
    int write_edge;
    int latency;
    logic [31:0] control;

    monitor_checked = monitor_checked + 1;
    mon_seen        = mon_seen + 1;
    index           = mon_next;
    if (monitor_exact) begin
      if (index >= mon_total) begin
        fail($sformatf("monitor record beyond the %0d of case %s: %016h", mon_total, case_name, data));
        return;
      end
      if (data !== mon_expect[index] || last !== ((index % LAGS) == LAGS - 1)) begin
        fail($sformatf("monitor record %0d: %016h last %b, expected %016h last %b", index, data, last,
                       mon_expect[index], (index % LAGS) == LAGS - 1));
      end
    end else begin
      // Records lost to a busy output are skipped
      while (index < mon_total && !(mon_expect[index] === data && last === ((index % LAGS) == LAGS - 1)))
        index = index + 1;
      if (index >= mon_total) begin
        fail($sformatf("monitor record %016h last %b matches no later record of case %s", data, last, case_name));
        return;
      end
      mon_skipped = mon_skipped + (index - mon_next);
    end
    mon_next = index + 1;

    if (!monitor_exact)
      return;

    // Latency through the record timing, Spirula-BDU specification, section 9
    position = index % LAGS;
    pair     = int'(mon_pair[index]);
    if (pair >= pair_total || !fate_used(pair_info[pair])) begin
      fail($sformatf("monitor record %0d names pair %0d, which no ping uses", index, pair));
      return;
    end
    if (pair >= source_index) begin
      fail($sformatf("monitor record %0d of pair %0d before that pair was accepted", index, pair));
      return;
    end
    beam    = fate_beam(pair_info[pair]);
    control = ping_control(fate_ping(pair_info[pair]));
    if (control[0] !== 1'b1 || int'(control[15:8]) != beam)
      fail($sformatf("case %s: monitor record of beam %0d, CONTROL %08h", case_name, beam, control));

    if (position == 0)
      slot_first_appear = appear;
    else if (appear != slot_first_appear + position)
      fail($sformatf("monitor record %0d of a slot %0d cycles after its first",
                     position, appear - slot_first_appear));

    if (position == LAGS - 1) begin
      write_edge = appear - (beam % SLICES) - 2;
      latency    = write_edge - accept_edge[pair];
      if (latency > latency_max)
        latency_max = latency;
      latency_slots = latency_slots + 1;
      if (latency > LATENCY_BOUND || latency < 0)
        fail($sformatf("pair %0d: %0d edges from acceptance to its last lag sum write", pair, latency));
    end
  endfunction

  function automatic void take_record(input logic [63:0] data, input logic kind, input logic last, input int appear);
    if (kind === 1'b1)
      take_monitor(data, last, appear);
    else if (kind === 1'b0)
      take_detection(data, last, appear);
    else
      fail("det_kind unknown on a transfer");
  endfunction

  function automatic logic sink_decide();
    sink_cycle = sink_cycle + 1;
    if (sink_low_cycles > 0) begin
      sink_low_cycles = sink_low_cycles - 1;
      return 1'b0;
    end
    case (sink_mode)
      SINK_RANDOM:   return (next_random(sink_random) % 100) < unsigned'(sink_percent);
      SINK_THROTTLE: return (sink_cycle % sink_throttle) == 0;
      default:       return 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin : sink_block
    bit reset_hit;
    bit taken;

    reset_hit   = (core_resets != sink_resets) || reset_at_edge || (rst_n !== 1'b1);
    sink_resets = core_resets;
    taken       = sink_taken && !reset_hit;
    if (taken)
      take_record(held_data, held_kind, held_last, held_appear);
    sink_taken = 0;
    if (reset_hit)
      held_valid = 0;

    if (det_valid === 1'b1) begin
      if (held_valid && !taken) begin
        if (det_data !== held_data || det_kind !== held_kind || det_last !== held_last)
          fail($sformatf("det_* changed while held: %016h kind %b last %b became %016h kind %b last %b",
                         held_data, held_kind, held_last, det_data, det_kind, det_last));
      end else begin
        held_appear = edge_count;
      end
      held_valid = 1;
      held_data  = det_data;
      held_kind  = det_kind;
      held_last  = det_last;
    end else begin
      if (held_valid && !taken && !reset_hit)
        fail("det_valid fell before its record was taken");
      held_valid = 0;
    end

    det_ready  = sink_decide();
    sink_taken = held_valid && (det_ready === 1'b1) && (rst_n === 1'b1);
  end

  // ====================================================================
  // APB master
  // ====================================================================
  bit apb_abandoned;

  // The master resets with the APB domain
  always @(negedge presetn) begin
    apb_abandoned = 1;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
  end

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit now,
                            output logic [31:0] rdata, output bit error, output int waits, output bit done);
    rdata = '0;
    error = 0;
    waits = 0;
    done  = 0;
    if (!now) begin
      @(posedge pclk);
      #1;
    end
    if (presetn !== 1'b1)
      return;
    apb_abandoned = 0;
    apb_psel      = 1'b1;
    apb_penable   = 1'b0;
    apb_pwrite    = write;
    apb_paddr     = address;
    apb_pwdata    = wdata;

    @(posedge pclk);
    #1;
    if (apb_abandoned)
      return;
    apb_penable = 1'b1;

    forever begin
      @(negedge pclk);
      if (apb_abandoned)
        return;
      if (apb_pready === 1'b1)
        break;
      waits = waits + 1;
      if (waits >= APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of %03h: no apb_pready after %0d cycles", access_name(write), address, waits));
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        return;
      end
    end
    rdata = apb_prdata;
    error = (apb_pslverr !== 1'b0);

    @(posedge pclk);
    #1;
    if (apb_abandoned)
      return;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata  = '0;
    done        = 1;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    bit          done;
    apb_access(1, address, data, 0, rdata, error, waits, done);
    if (!done)
      fail($sformatf("APB write of %03h did not complete", address));
    else if (error)
      fail($sformatf("APB write of %03h ended with apb_pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    bit done;
    apb_access(0, address, 32'h0, 0, data, error, waits, done);
    if (!done)
      fail($sformatf("APB read of %03h did not complete", address));
    else if (error)
      fail($sformatf("APB read of %03h ended with apb_pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at %03h reads %08h, expected %08h", name, address, data, expected));
  endtask

  // An access that must end with or without an error and with no wait state
  task automatic apb_expect_at_once(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                    input bit error_expected, input string name);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    bit          done;
    apb_access(write, address, wdata, 0, rdata, error, waits, done);
    if (!done)
      fail($sformatf("%s: access to %03h did not complete", name, address));
    else if (error != error_expected)
      fail($sformatf("%s: %s of %03h ended with apb_pslverr %b", name, access_name(write), address, error));
    else if (waits != 0)
      fail($sformatf("%s: %s of %03h took %0d wait states", name, access_name(write), address, waits));
    else if (error && !write && rdata !== 32'h0)
      fail($sformatf("%s: read of %03h with apb_pslverr returned %08h", name, address, rdata));
  endtask

  // ====================================================================
  // Configuration
  // ====================================================================
  function automatic logic [31:0] config_word(input bit next, input int index);
    return next ? config_next[index] : config_main[index];
  endfunction

  task automatic write_config(input bit next, input bit with_table);
    apb_write(ADDR_CONTROL, config_word(next, 0));
    apb_write(ADDR_GATE, config_word(next, 1));
    apb_write(ADDR_THRESHOLD, config_word(next, 2));
    if (with_table) begin
      for (int beam = 0; beam < BEAMS; beam++)
        apb_write(ADDR_CALIB + 12'(4 * beam), config_word(next, 3 + beam));
    end
  endtask

  task automatic check_config(input bit next);
    apb_expect(ADDR_CONTROL, config_word(next, 0) & CONTROL_MASK, "CONTROL");
    apb_expect(ADDR_GATE, config_word(next, 1), "GATE");
    apb_expect(ADDR_THRESHOLD, config_word(next, 2) & THRESHOLD_MASK, "THRESHOLD");
  endtask

  // Core access repeated until the core answers. The first tries can meet
  // the core still in reset as the pclk side sees it.
  task automatic wait_core_ready();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          done;
    for (int tries = 0; tries < READY_TRIES; tries++) begin
      apb_access(0, ADDR_FRAMING, 32'h0, 0, data, error, waits, done);
      if (done && !error)
        return;
    end
    fail("core registers still answer with apb_pslverr after the core reset");
  endtask

  // ====================================================================
  // Resets
  // ====================================================================
  function automatic real core_reset_ns();
    real clocks;
    clocks = CORE_RESET_CLKS * clk_period_ns;
    return (clocks > CORE_RESET_PCLKS * PCLK_PERIOD_NS) ? clocks : CORE_RESET_PCLKS * PCLK_PERIOD_NS;
  endfunction

  function automatic void core_reset_asserted();
    expect_restart();
    if (source_mode == SOURCE_CASE) begin
      source_tail = source_index;
      source_mode = SOURCE_TAIL;
    end
  endfunction

  task automatic check_outputs_cleared();
    #0.5;
    if (bf_ready !== 1'b0 || det_valid !== 1'b0)
      fail($sformatf("bf_ready %b det_valid %b just after rst_n fell", bf_ready, det_valid));
  endtask

  // At the reset phase: a quarter period, less RESET_PHASE_LEAD_NS, after a
  // falling clk edge
  task automatic reset_phase();
    @(negedge clk);
    #(clk_period_ns / 4.0 - RESET_PHASE_LEAD_NS);
  endtask

  // rst_n at its minimum length, from now
  task automatic core_reset();
    drop_rst_n();
    core_reset_asserted();
    check_outputs_cleared();
    #(core_reset_ns() - 0.5);
    rst_n        = 1'b1;
    release_edge = edge_count;
  endtask

  // presetn at its minimum length, from now
  task automatic apb_reset();
    presetn = 1'b0;
    #(APB_RESET_PCLKS * PCLK_PERIOD_NS);
    presetn = 1'b1;
  endtask

  task automatic both_resets();
    drop_rst_n();
    presetn = 1'b0;
    core_reset_asserted();
    check_outputs_cleared();
    fork
      begin
        #(APB_RESET_PCLKS * PCLK_PERIOD_NS - 0.5);
        presetn = 1'b1;
      end
      begin
        #(core_reset_ns() - 0.5);
        rst_n        = 1'b1;
        release_edge = edge_count;
      end
    join
  endtask

  task automatic power_up();
    rst_n   = 1'b1;
    presetn = 1'b1;
    #2;
    drop_rst_n();
    presetn = 1'b0;
    #200;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    reset_phase();
    rst_n        = 1'b1;
    release_edge = edge_count;
    wait_core_ready();
  endtask

  // ====================================================================
  // Cases
  // ====================================================================
  // A file is absent when its first and last entries keep their marks
  task automatic load_case(input string name, output bit ok);
    string        folder;
    string        listed;
    case_extras_t extras;
    framer_t      framer;
    pair_fate_t   fate;

    ok        = 0;
    case_name = name;
    folder    = {case_dir, "/", name};

    // Counts first, to size the checks of the other files
    for (int index = 0; index < 4; index++)
      counts[index] = WORD_MARK;
    $readmemh({folder, "/count.hex"}, counts);
    if (counts[0] === WORD_MARK || counts[3] === WORD_MARK) begin
      fail({"case file ", folder, "/count.hex is missing or short"});
      return;
    end
    pair_total     = int'(counts[0]);
    det_total      = int'(counts[1]);
    mon_total      = int'(counts[2]);
    framing_expect = int'(counts[3]);
    if (pair_total < 1 || pair_total >= MAX_PAIRS || det_total < 1 || det_total >= MAX_RECORDS ||
        mon_total >= MAX_MONITOR) begin
      fail($sformatf("case %s out of the bench's range: %0d pairs, %0d records, %0d monitor records",
                     name, pair_total, det_total, mon_total));
      return;
    end

    // Data files, each checked for its length
    pairs[0]              = PAIR_MARK;
    pairs[pair_total - 1] = PAIR_MARK;
    pairs[pair_total]     = PAIR_MARK;
    $readmemh({folder, "/pairs.hex"}, pairs);
    if (pairs[0] === PAIR_MARK || pairs[pair_total - 1] === PAIR_MARK || pairs[pair_total] !== PAIR_MARK) begin
      fail({"case file ", folder, "/pairs.hex is missing or does not hold the pairs of count.hex"});
      return;
    end

    config_main[0]                = WORD_MARK;
    config_main[CONFIG_WORDS - 1] = WORD_MARK;
    $readmemh({folder, "/config.hex"}, config_main);
    if (config_main[0] === WORD_MARK || config_main[CONFIG_WORDS - 1] === WORD_MARK) begin
      fail({"case file ", folder, "/config.hex is missing or short"});
      return;
    end

    extras          = case_extras(name);
    has_config_next = extras.config_next;
    has_calib_next  = extras.calib_next;

    if (has_config_next) begin
      config_next[0]                = WORD_MARK;
      config_next[CONFIG_WORDS - 1] = WORD_MARK;
      $readmemh({folder, "/config2.hex"}, config_next);
      if (config_next[0] === WORD_MARK || config_next[CONFIG_WORDS - 1] === WORD_MARK) begin
        fail({"case file ", folder, "/config2.hex is missing or short"});
        return;
      end
    end

    if (has_calib_next) begin
      calib_next[0]         = WORD_MARK;
      calib_next[BEAMS - 1] = WORD_MARK;
      det_alt[0]            = RECORD_MARK;
      det_alt[BEAMS - 1]    = RECORD_MARK;
      $readmemh({folder, "/calib2.hex"}, calib_next);
      $readmemh({folder, "/det_alt.hex"}, det_alt);
      if (calib_next[0] === WORD_MARK || calib_next[BEAMS - 1] === WORD_MARK || det_alt[0] === RECORD_MARK ||
          det_alt[BEAMS - 1] === RECORD_MARK) begin
        fail({"case files ", folder, "/calib2.hex and det_alt.hex are not both complete"});
        return;
      end
    end

    det_expect[0]             = RECORD_MARK;
    det_expect[det_total - 1] = RECORD_MARK;
    det_expect[det_total]     = RECORD_MARK;
    $readmemh({folder, "/det.hex"}, det_expect);
    if (det_expect[0] === RECORD_MARK || det_expect[det_total - 1] === RECORD_MARK ||
        det_expect[det_total] !== RECORD_MARK) begin
      fail({"case file ", folder, "/det.hex is missing or does not hold the records of count.hex"});
      return;
    end

    if (mon_total > 0) begin
      mon_expect[0]             = RECORD_MARK;
      mon_expect[mon_total - 1] = RECORD_MARK;
      mon_expect[mon_total]     = RECORD_MARK;
      mon_pair[0]               = WORD_MARK;
      mon_pair[mon_total - 1]   = WORD_MARK;
      $readmemh({folder, "/mon.hex"}, mon_expect);
      $readmemh({folder, "/mon_at.hex"}, mon_pair);
      if (mon_expect[0] === RECORD_MARK || mon_expect[mon_total - 1] === RECORD_MARK ||
          mon_expect[mon_total] !== RECORD_MARK || mon_pair[0] === WORD_MARK ||
          mon_pair[mon_total - 1] === WORD_MARK) begin
        fail({"case files ", folder, "/mon.hex and mon_at.hex do not hold the monitor records of count.hex"});
        return;
      end
    end

    // Framing of the stream as the bench reads section 7
    framer_clear(framer);
    for (int ping = 0; ping < MAX_PINGS; ping++) begin
      ping_samples[ping] = 0;
      ping_close[ping]   = -1;
    end
    for (int hold = 0; hold < 16; hold++)
      hold_expect[hold] = 0;
    for (int index = 0; index < pair_total; index++) begin
      fate             = framer_step(framer, pairs[index][64], pairs[index][65]);
      pair_info[index] = fate_word(fate);
      hold_expect[fate.hold] = hold_expect[fate.hold] + 1;
      if (fate.used && fate.ping < MAX_PINGS) begin
        if (fate.sample + 1 > ping_samples[fate.ping])
          ping_samples[fate.ping] = fate.sample + 1;
        if (fate.closes)
          ping_close[fate.ping] = index;
      end
    end
    ping_total = framer.pings;

    if (framer.open)
      fail({"case ", name, ": the stream ends with its ping open"});
    if (det_total != BEAMS * ping_total)
      fail($sformatf("case %s: %0d records expected for %0d pings, count.hex gives %0d",
                     name, BEAMS * ping_total, ping_total, det_total));
    if (framing_expect != framer.errors)
      fail($sformatf("case %s: %0d framing errors in the stream, count.hex gives %0d",
                     name, framer.errors, framing_expect));
    for (int index = 0; index < mon_total; index++) begin
      if (mon_pair[index] >= pair_total) begin
        fail($sformatf("case %s: mon_at.hex line %0d names pair %0d", name, index, mon_pair[index]));
        break;
      end
    end
    if (errors == 0)
      ok = 1;
    listed = "";
    if (has_config_next)
      listed = {listed, ", config2"};
    if (has_calib_next)
      listed = {listed, ", calib2"};
    $display("CASE %s: %0d pairs, %0d pings, %0d records, %0d monitor records, %0d framing errors%s",
             name, pair_total, ping_total, det_total, mon_total, framing_expect, listed);
  endtask

  function automatic string case_or(input string name);
    return (case_choice.len() > 0) ? case_choice : name;
  endfunction

  // ====================================================================
  // Case flow
  // ====================================================================
  task automatic start_case(input bit exact);
    @(negedge clk);
    expect_restart();
    monitor_exact     = exact;
    stall_cycles      = 0;
    pairs_accepted    = 0;
    first_accept_edge = 0;
    last_accept_edge  = 0;
    source_index      = 0;
    source_next_edge  = 0;
    source_hold_index = -1;
    source_pause      = 0;
    source_hold_first = 0;
    for (int hold = 0; hold < 16; hold++)
      hold_checked[hold] = 0;
    source_mode = SOURCE_CASE;
    cases_run   = cases_run + 1;
  endtask

  task automatic wait_accepted(input int count);
    int last;
    int quiet;
    last  = pairs_accepted;
    quiet = 0;
    while (pairs_accepted < count) begin
      @(negedge clk);
      if (pairs_accepted != last || source_pause || source_hold_index == source_index ||
          (source_hold_first && pairs[source_index][64])) begin
        last  = pairs_accepted;
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
      if (quiet > SOURCE_STUCK_CYCLES) begin
        fail($sformatf("case %s: pair %0d not accepted in %0d cycles", case_name, source_index, quiet));
        return;
      end
    end
  endtask

  task automatic wait_detections(input int count);
    int last;
    int quiet;
    last  = det_seen;
    quiet = 0;
    while (det_seen < count) begin
      @(negedge clk);
      if (det_seen != last || sink_low_cycles > 0) begin
        last  = det_seen;
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
      if (quiet > RECORD_STUCK_CYCLES) begin
        fail($sformatf("case %s: %0d of %0d detection records after %0d quiet cycles",
                       case_name, det_seen, count, quiet));
        return;
      end
    end
  endtask

  task automatic wait_tail(input int count);
    int target;
    target = tail_accepted + count;
    for (int cycles = 0; tail_accepted < target; cycles++) begin
      @(negedge clk);
      if (cycles > SOURCE_STUCK_CYCLES) begin
        fail("pairs after the core reset are not accepted");
        return;
      end
    end
  endtask

  task automatic finish_case();
    wait_accepted(pair_total);
    wait_detections(det_total);
    repeat (QUIET_CYCLES) @(negedge clk);
    source_mode = SOURCE_IDLE;
    if (monitor_exact) begin
      if (mon_next != mon_total)
        fail($sformatf("case %s: %0d of %0d monitor records", case_name, mon_next, mon_total));
    end else begin
      mon_skipped = mon_skipped + (mon_total - mon_next);
      mon_next    = mon_total;
    end
  endtask

  task automatic check_counters();
    apb_expect(ADDR_FRAMING, 32'(saturate16(framing_expect)), "FRAMING");
    apb_expect(ADDR_PINGS, 32'(saturate16(ping_total)), "PINGS");
    apb_expect(ADDR_DROPS, {16'(saturate16(mon_skipped)), 16'(saturate16(det_dropped))}, "DROPS");
  endtask

  task automatic run_case(input string name, input bit reset_first);
    bit ok;
    load_case(name, ok);
    if (!ok)
      return;
    if (reset_first) begin
      reset_phase();
      core_reset();
      wait_core_ready();
    end
    write_config(0, 1);
    start_case(1);
    finish_case();
    check_counters();
  endtask

  // ====================================================================
  // Runs
  // ====================================================================
  task automatic test_workload();
    bit ok;
    load_case(case_or("workload"), ok);
    if (!ok)
      return;
    write_config(0, 1);
    source_phase = 0;
    start_case(1);
    finish_case();
    check_counters();

    $display("FIGURE stall_cycles %0d", stall_cycles);
    if (pairs_accepted > 1)
      $display("FIGURE pair_interval_cycles %0.3f",
               real'(last_accept_edge - first_accept_edge) / real'(pairs_accepted - 1));
    $display("FIGURE pairs_accepted %0d", pairs_accepted);
    if (latency_slots > 0)
      $display("FIGURE pair_latency_cycles %0d", latency_max);
    else
      fail("no monitored slot was measured, so pair_latency_cycles has no value");
    if (stall_cycles != 0)
      fail($sformatf("%0d stall cycles at one pair every 2 cycles", stall_cycles));
  endtask

  task automatic test_phases();
    bit ok;
    load_case(case_or("workload"), ok);
    if (!ok)
      return;
    write_config(0, 1);
    source_phase = 1;
    source_gaps  = 1;
    start_case(1);
    finish_case();
    check_counters();
    $display("NOTE phases: %0d stall cycles, largest latency %0d over %0d slots",
             stall_cycles, latency_max, latency_slots);
    if (stall_cycles != 0)
      fail($sformatf("%0d stall cycles while the source offered at most one pair every 2 cycles", stall_cycles));
  endtask

  task automatic test_stalls();
    bit ok;
    int ping_cycles;
    load_case(case_or("short"), ok);
    if (!ok)
      return;
    if (ping_total < 3)
      fail($sformatf("case %s has %0d pings, and the long stall needs at least 3", case_name, ping_total));
    write_config(0, 1);
    sink_mode     = SINK_RANDOM;
    sink_percent  = 60;
    drops_allowed = 1;
    start_case(0);

    // det_ready low for longer than a ping, from the middle of ping 0's readout
    wait_detections(BEAMS / 2);
    ping_cycles     = 2 * BEAMS * ping_samples[1];
    sink_low_cycles = ping_cycles + ping_cycles / 2 + 2000;
    $display("NOTE stalls: det_ready low for %0d cycles from edge %0d", sink_low_cycles, edge_count);

    finish_case();
    check_counters();
    $display("NOTE stalls: %0d detection records dropped, %0d monitor records dropped", det_dropped, mon_skipped);
    if (det_dropped == 0)
      fail("the long det_ready stall dropped no detection record");
    sink_mode = SINK_READY;

    if (case_choice.len() == 0) begin
      play_owed_case("owed", 1);
      play_burst_case("burst", 1);
    end
  endtask

  // Core reset while the case runs; the case restarts afterwards
  task automatic core_reset_in_traffic();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          done;
    reset_phase();
    core_reset();

    // Access in the first cycle after the reset ends. The pclk side can still
    // see the core in reset here, so an error reply is accepted.
    apb_access(0, ADDR_FRAMING, 32'h0, 1, data, error, waits, done);
    if (!done)
      fail("access in the first cycle after the core reset did not complete");
    else if (!error && data !== 32'h0)
      fail($sformatf("FRAMING reads %08h just after the core reset", data));
    wait_core_ready();

    // Pairs without bf_first are discarded, then the case starts again
    wait_tail(random_range(16, 64));
    start_case(1);
  endtask

  task automatic test_reset_core();
    bit          ok;
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          done;
    int          steps;
    int          errored;

    load_case(case_or("short"), ok);
    if (!ok)
      return;
    write_config(0, 1);

    // In mid-ping
    start_case(1);
    wait_accepted(random_range(BEAMS, pair_total / 2));
    core_reset_in_traffic();

    // During a readout
    wait_detections(random_range(1, BEAMS - 2));
    core_reset_in_traffic();
    source_mode = SOURCE_IDLE;

    // Over a configuration handshake, one clk cycle a step
    apb_access(1, ADDR_THRESHOLD, config_main[2], 0, data, error, waits, done);
    if (!done || error)
      fail("THRESHOLD write before the reset sweep failed");
    steps   = int'((waits + 3) * PCLK_PERIOD_NS / clk_period_ns) + 1;
    errored = 0;
    for (int step = 0; step < steps; step++) begin
      fork
        apb_access(1, ADDR_THRESHOLD, config_main[2], 0, data, error, waits, done);
        begin
          @(posedge pclk);
          #(1.5 + step * clk_period_ns);
          core_reset();
        end
      join
      if (!done)
        fail($sformatf("configuration write with rst_n at step %0d did not complete", step));
      if (error)
        errored = errored + 1;
      wait_core_ready();
      apb_expect(ADDR_THRESHOLD, config_main[2] & THRESHOLD_MASK, "THRESHOLD after the core reset");
    end
    $display("NOTE reset_core: %0d steps over a %0d-wait write, %0d ended with apb_pslverr", steps, waits, errored);

    // The whole case after a last reset, on the resent configuration
    reset_phase();
    core_reset();
    apb_access(0, ADDR_PINGS, 32'h0, 1, data, error, waits, done);
    if (!done)
      fail("access in the first cycle after the core reset did not complete");
    wait_core_ready();
    start_case(1);
    finish_case();
    check_counters();
  endtask

  // Configuration restored after an APB reset, before the next bf_first
  task automatic restore_after_apb_reset();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          done;
    apb_access(1, ADDR_CONTROL, config_main[0], 1, data, error, waits, done);
    if (!done || error)
      fail($sformatf("CONTROL write in the first cycle after presetn: done %b apb_pslverr %b", done, error));
    apb_expect(ADDR_GATE, GATE_RESET, "GATE after the APB reset");
    apb_expect(ADDR_THRESHOLD, THRESHOLD_RESET, "THRESHOLD after the APB reset");
    apb_write(ADDR_GATE, config_main[1]);
    apb_write(ADDR_THRESHOLD, config_main[2]);
    check_config(0);
    source_hold_first = 0;
  endtask

  task automatic hold_ping_starts();
    source_hold_first = 1;
    repeat (4) @(negedge clk);
  endtask

  task automatic sweep_apb_reset(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          done;
    int          steps;
    int          completed;
    int          pings_before;

    apb_access(write, address, wdata, 0, data, error, waits, done);
    if (!done || error)
      fail($sformatf("access to %03h before the APB reset sweep failed", address));
    steps     = int'((waits + 3) * PCLK_PERIOD_NS / clk_period_ns) + 1;
    completed = 0;
    for (int step = 0; step < steps; step++) begin
      hold_ping_starts();
      pings_before = det_seen / BEAMS;
      fork
        apb_access(write, address, wdata, 0, data, error, waits, done);
        begin
          @(posedge pclk);
          #(1.5 + step * clk_period_ns);
          apb_reset();
        end
      join
      if (done) begin
        completed = completed + 1;
        if (error)
          fail($sformatf("access to %03h ended with apb_pslverr before the APB reset", address));
        if (!write && (int'(data) < pings_before || int'(data) > det_seen / BEAMS))
          fail($sformatf("PINGS read %0d while %0d to %0d pings were read out",
                         data, pings_before, det_seen / BEAMS));
      end
      restore_after_apb_reset();
    end
    $display("NOTE reset_apb: %0d steps over a %0d-wait %s of %03h, %0d completed before the reset",
             steps, waits, access_name(write), address, completed);
  endtask

  // First access after presetn at its minimum length, opened as it rises.
  // The release lies 1 ns after a pclk edge, clear of the next one.
  task automatic check_apb_release();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          done;
    @(posedge pclk);
    #1;
    apb_reset();
    apb_access(0, ADDR_ID, 32'h0, 1, data, error, waits, done);
    if (!done || error || data !== ID_VALUE)
      fail($sformatf("ID read opened as presetn rose: done %b apb_pslverr %b data %08h", done, error, data));
    else if (waits + 2 != APB_RELEASE_EDGE)
      fail($sformatf("first access after presetn completed at rising pclk edge %0d, edge %0d expected",
                     waits + 2, APB_RELEASE_EDGE));
    $display("NOTE reset_apb: ID read opened as presetn rose completed at rising pclk edge %0d", waits + 2);
  endtask

  task automatic test_reset_apb();
    bit ok;
    load_case(case_or("short"), ok);
    if (!ok)
      return;
    check_apb_release();
    write_config(0, 1);
    start_case(1);

    // In mid-traffic, with no access open
    wait_accepted(random_range(BEAMS, pair_total / 4));
    hold_ping_starts();
    @(posedge pclk);
    #1;
    apb_reset();
    restore_after_apb_reset();

    // Over a configuration write and over a status read
    sweep_apb_reset(1, ADDR_CONTROL, config_main[0]);
    sweep_apb_reset(0, ADDR_PINGS, 32'h0);

    finish_case();
    check_counters();
  endtask

  task automatic test_reset_both();
    bit          ok;
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          done;
    int          kind;
    int          records;
    load_case(case_or("short"), ok);
    if (!ok)
      return;
    write_config(0, 1);

    for (int round = 0; round < 4; round++) begin
      start_case(1);
      repeat (random_range(64, pair_total)) @(negedge clk);
      kind = random_range(0, 2);
      fork
        if (kind == 1)
          apb_access(1, ADDR_CONTROL, config_main[0], 0, data, error, waits, done);
        else if (kind == 2)
          apb_access(0, ADDR_DROPS, 32'h0, 0, data, error, waits, done);
        begin
          @(posedge pclk);
          #(1.5 + random_range(0, 12) * clk_period_ns);
          records = det_seen;
          both_resets();
        end
      join
      $display("NOTE reset_both: round %0d at edge %0d, access kind %0d, after %0d records", round,
               edge_count, kind, records);
      wait_core_ready();
      check_config_reset();
      write_config(0, 0);
      check_config(0);
    end

    start_case(1);
    finish_case();
    check_counters();

    // Resets released apart
    sweep_release_gap();
  endtask

  task automatic check_config_reset();
    apb_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL after the APB reset");
    apb_expect(ADDR_GATE, GATE_RESET, "GATE after the APB reset");
    apb_expect(ADDR_THRESHOLD, THRESHOLD_RESET, "THRESHOLD after the APB reset");
  endtask

  task automatic test_framing();
    run_case(case_or("framing"), 0);
    foreach (hold_expect[hold]) begin
      if (hold_expect[hold] != hold_checked[hold])
        fail($sformatf("%0d holds of %0d cycles in the case, %0d checked",
                       hold_expect[hold], hold, hold_checked[hold]));
    end
    foreach (hold_checked[hold]) begin
      if (hold > HOLD_NORMAL && hold_checked[hold] > 0)
        $display("NOTE framing: holds of %0d cycles checked %0d times", hold, hold_checked[hold]);
    end
  endtask

  task automatic test_monitor();
    string names [3] = '{"monitor", "fullscale", "onset"};
    int    latency_p0;
    latency_p0 = -1;
    for (int index = 0; index < 3; index++) begin
      if (case_choice.len() > 0 && index > 0)
        break;
      run_case(case_or(names[index]), index > 0);
      $display("NOTE monitor: case %s, %0d monitor records, largest latency %0d over %0d slots",
               case_name, mon_seen, latency_max, latency_slots);
      if (index == 0) begin
        if (int'(config_main[0][15:8]) % SLICES != 0)
          fail($sformatf("case %s monitors beam %0d, not a beam of slice position 0",
                         case_name, config_main[0][15:8]));
        latency_p0 = latency_max;
      end
    end
    if (latency_p0 >= 0)
      $display("FIGURE monitor_latency_p0_cycles %0d", latency_p0);
    else
      fail("no monitored slot of position 0 was measured");
  endtask

  task automatic test_calib();
    bit ok;
    load_case(case_or("calib"), ok);
    if (!ok)
      return;
    if (!has_calib_next) begin
      fail({"case ", case_name, " has no calib2.hex"});
      return;
    end
    write_config(0, 1);
    for (int beam = 0; beam < BEAMS; beam++)
      calib_write_edge[beam] = 32'h7FFF_FFFF;
    start_case(0);

    // Table writes while ping 0 is read out slowly, so that they overtake it
    wait_detections(1);
    source_pause  = 1;
    sink_throttle = 96;
    sink_mode     = SINK_THROTTLE;
    calib_window  = 1;
    for (int beam = 0; beam < BEAMS; beam++) begin
      calib_write_edge[beam] = edge_count;
      apb_write(ADDR_CALIB + 12'(4 * beam), calib_next[beam]);
      if (beam % 8 == 0)
        apb_expect(ADDR_CALIB + 12'(4 * beam), calib_next[beam], "CALIB during the readout");
    end
    wait_detections(BEAMS);
    sink_mode    = SINK_READY;
    source_pause = 0;

    finish_case();
    calib_window = 0;
    $display("NOTE calib: ping 0 gave %0d records with the old entry and %0d with the new one",
             calib_old, calib_new);
    if (calib_new == 0)
      fail("no record of ping 0 used a new CALIB entry, so the writes never met the readout");
    for (int beam = 0; beam < BEAMS; beam++)
      apb_expect(ADDR_CALIB + 12'(4 * beam), calib_next[beam], "CALIB after the readout");
    check_counters();
  endtask

  task automatic test_pings();
    run_case(case_or("short"), 0);
    if (case_choice.len() == 0)
      run_case("echo2", 1);
  endtask

  task automatic play_config_case(input string name, input bit reset_first);
    bit ok;
    load_case(name, ok);
    if (!ok)
      return;
    if (!has_config_next) begin
      fail({"case ", case_name, " has no config2.hex"});
      return;
    end
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (config_next[3 + beam] !== config_main[3 + beam]) begin
        fail($sformatf("case %s: CALIB[%0d] differs between config.hex and config2.hex", case_name, beam));
        return;
      end
    end
    if (reset_first) begin
      reset_phase();
      core_reset();
      wait_core_ready();
    end
    write_config(0, 1);
    start_case(1);
    source_hold_index = ping_close[0];

    // Written while ping 0 is open, complete before its last pair
    wait_accepted(1);
    write_config(1, 1);
    check_config(1);
    source_hold_index = -1;

    finish_case();
    check_counters();
  endtask

  task automatic test_config();
    string names [2] = '{"config", "gate"};
    for (int index = 0; index < 2; index++) begin
      if (case_choice.len() > 0 && index > 0)
        break;
      play_config_case(case_or(names[index]), index > 0);
    end
  endtask

  function automatic logic [31:0] calib_pattern(input int beam, input bit invert);
    logic [31:0] word;
    word = {8'(beam) ^ 8'h5A, 24'(beam * 24'h010203) ^ 24'hA5C3E1};
    return invert ? ~word : word;
  endfunction

  task automatic test_registers();
    logic [11:0] unmapped [8] = '{12'h01C, 12'h020, 12'h0FC, 12'h100, 12'h3FC, 12'h800, 12'hC00, 12'hFFC};
    logic [11:0] readonly [4] = '{ADDR_ID, ADDR_PINGS, ADDR_FRAMING, ADDR_DROPS};
    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h1234_5678, 32'hA5A5_A5A5, 32'h5A5A_5A5A};

    // Reset values
    apb_expect_at_once(0, ADDR_ID, 32'h0, 0, "ID");
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    check_config_reset();
    apb_expect(ADDR_PINGS, 32'h0, "PINGS after reset");
    apb_expect(ADDR_FRAMING, 32'h0, "FRAMING after reset");
    apb_expect(ADDR_DROPS, 32'h0, "DROPS after reset");

    // Read-only and unmapped addresses
    foreach (readonly[index])
      apb_expect_at_once(1, readonly[index], 32'hFFFF_FFFF, 1, "write to a read-only register");
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDR_PINGS, 32'h0, "PINGS after a write");
    apb_expect(ADDR_FRAMING, 32'h0, "FRAMING after a write");
    apb_expect(ADDR_DROPS, 32'h0, "DROPS after a write");
    foreach (unmapped[index]) begin
      apb_expect_at_once(1, unmapped[index], 32'hFFFF_FFFF, 1, "write to an unmapped address");
      apb_expect_at_once(0, unmapped[index], 32'h0, 1, "read of an unmapped address");
    end

    // Configuration registers, unused bits read as 0
    foreach (patterns[index]) begin
      apb_write(ADDR_CONTROL, patterns[index]);
      apb_write(ADDR_GATE, ~patterns[index]);
      apb_write(ADDR_THRESHOLD, patterns[index]);
      apb_expect_at_once(0, ADDR_CONTROL, 32'h0, 0, "CONTROL read");
      apb_expect(ADDR_CONTROL, patterns[index] & CONTROL_MASK, "CONTROL");
      apb_expect(ADDR_GATE, ~patterns[index], "GATE");
      apb_expect(ADDR_THRESHOLD, patterns[index] & THRESHOLD_MASK, "THRESHOLD");
    end

    // Calibration table, two patterns
    for (int beam = 0; beam < BEAMS; beam++)
      apb_write(ADDR_CALIB + 12'(4 * beam), calib_pattern(beam, 0));
    for (int beam = 0; beam < BEAMS; beam++)
      apb_expect(ADDR_CALIB + 12'(4 * beam), calib_pattern(beam, 0), "CALIB");
    for (int beam = 0; beam < BEAMS; beam++)
      apb_write(ADDR_CALIB + 12'(4 * beam), calib_pattern(beam, 1));
    for (int beam = 0; beam < BEAMS; beam++)
      apb_expect(ADDR_CALIB + 12'(4 * beam), calib_pattern(beam, 1), "CALIB inverted");

    // Core registers while the core is in reset
    reset_phase();
    drop_rst_n();
    core_reset_asserted();
    check_outputs_cleared();
    repeat (6) @(posedge pclk);
    apb_expect_at_once(0, ADDR_PINGS, 32'h0, 1, "PINGS read in core reset");
    apb_expect_at_once(0, ADDR_FRAMING, 32'h0, 1, "FRAMING read in core reset");
    apb_expect_at_once(0, ADDR_DROPS, 32'h0, 1, "DROPS read in core reset");
    apb_expect_at_once(0, ADDR_CALIB + 12'h010, 32'h0, 1, "CALIB read in core reset");
    apb_expect_at_once(1, ADDR_CALIB + 12'h010, 32'h0, 1, "CALIB write in core reset");
    apb_expect_at_once(1, ADDR_CONTROL, 32'h0, 1, "CONTROL write in core reset");
    apb_expect_at_once(0, ADDR_ID, 32'h0, 0, "ID read in core reset");
    apb_expect_at_once(0, ADDR_GATE, 32'h0, 0, "GATE read in core reset");
    apb_expect(ADDR_GATE, ~patterns[4], "GATE read in core reset");
    reset_phase();
    rst_n        = 1'b1;
    release_edge = edge_count;
    wait_core_ready();
    apb_expect(ADDR_CALIB + 12'h010, calib_pattern(4, 1), "CALIB across the core reset");
    registers_done = 1;

    // Counters after a case
    run_case(case_or("short"), 0);
  endtask

  // det_ready low from the first pair of the case until all its pings have
  // ended, then high to the end
  task automatic hold_readout_case(output int low_cycles);
    int low_from;
    write_config(0, 1);
    sink_mode       = SINK_READY;
    drops_allowed   = 1;
    sink_low_cycles = 32'h3FFF_FFFF;
    low_from        = edge_count;
    start_case(1);

    wait_accepted(pair_total);
    repeat (QUIET_CYCLES) @(negedge clk);
    sink_low_cycles = 0;
    low_cycles      = edge_count - low_from;

    finish_case();
    check_counters();
  endtask

  // More than one ping is owed when the readout resumes
  task automatic play_owed_case(input string name, input bit reset_first);
    bit    ok;
    int    differ;
    int    low_cycles;
    int    whole;
    string by_ping;
    load_case(name, ok);
    if (!ok)
      return;
    if (ping_total < 3)
      fail($sformatf("case %s has %0d pings, and two owed behind a held readout need at least 3",
                     case_name, ping_total));

    // A record sent for the wrong ping must not match by chance
    for (int first = 0; first < ping_total; first++) begin
      for (int second = first + 1; second < ping_total; second++) begin
        differ = 0;
        for (int beam = 0; beam < BEAMS; beam++) begin
          if ({det_expect[first * BEAMS + beam][63:32], det_expect[first * BEAMS + beam][7:0]} !==
              {det_expect[second * BEAMS + beam][63:32], det_expect[second * BEAMS + beam][7:0]})
            differ = differ + 1;
        end
        if (differ == 0)
          fail($sformatf("case %s: pings %0d and %0d expect the same payload on every beam",
                         case_name, first, second));
      end
    end

    if (reset_first) begin
      reset_phase();
      core_reset();
      wait_core_ready();
    end
    hold_readout_case(low_cycles);

    whole   = 0;
    by_ping = "";
    for (int ping = 0; ping < ping_total; ping++) begin
      by_ping = $sformatf("%s %0d", by_ping, ping_dropped[ping]);
      if (ping_dropped[ping] == BEAMS)
        whole = whole + 1;
    end
    $display("NOTE owed: det_ready low %0d cycles, %0d pings, %0d records dropped (by ping%s), %0d whole pings",
             low_cycles, ping_total, det_dropped, by_ping, whole);
    if (whole == 0)
      fail("no ping arrived with every record dropped, though more than one ping was owed when det_ready rose");

    // The last ping is owed alone and no later ping overwrites its states
    if (ping_dropped[ping_total - 1] != 0)
      fail($sformatf("last ping %0d arrived with %0d dropped records", ping_total - 1,
                     ping_dropped[ping_total - 1]));
  endtask

  // Pings of one pair each while det_ready is low. Ping 0 is walked at once
  // and the other 255 are owed, which brings the count to its limit.
  task automatic play_burst_case(input string name, input bit reset_first);
    bit ok;
    int case_from;
    int low_cycles;
    load_case(name, ok);
    if (!ok)
      return;
    if (ping_total != OWED_LIMIT + 1)
      fail($sformatf("case %s has %0d pings, and the owed count reaches its limit of %0d at %0d",
                     case_name, ping_total, OWED_LIMIT, OWED_LIMIT + 1));

    if (reset_first) begin
      reset_phase();
      core_reset();
      wait_core_ready();
    end
    case_from = edge_count;
    hold_readout_case(low_cycles);
    $display("NOTE owed: det_ready low %0d cycles, %0d pings of one pair, %0d records (%0d dropped) in %0d cycles",
             low_cycles, ping_total, det_seen, det_dropped, edge_count - case_from);
  endtask

  // Both resets, rst_n released a swept time before or after presetn, then
  // a FRAMING read. The sweep runs from 24 ns before presetn to 39 ns after
  // it, once after pclk edges of each phase against clk: a pclk edge less
  // than half a clk period after a rising clk edge (parity 1), and one
  // half a period or more after it (parity 0). At 8.0 ns, where pclk's
  // period is two and a half of clk's, the phases alternate from one pclk
  // edge to the next; at other periods the offset drifts, and the sweep
  // waits for the next pclk edge of the phase. Together the sweeps release
  // the hub's core synchronizer in every clk cycle near pclk edge 3. The
  // reset falls 1 ns after a pclk edge, on any offset against clk, a clk
  // edge included; no check_outputs_cleared follows, so the checks of the
  // clk edges alone judge the outputs there.
  task automatic sweep_release_gap();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          done;
    int          hung;
    int          offsets;
    realtime     skew;
    localparam int  GAP_FIRST_NS = -24;
    localparam int  GAP_LAST_NS  = 39;
    localparam real GAP_LEAD_NS  = 2 * PCLK_PERIOD_NS;
    localparam int  PHASE_WAIT_EDGES = 16;

    hung    = 0;
    offsets = 0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int gap = GAP_FIRST_NS; gap <= GAP_LAST_NS; gap++) begin
        @(posedge pclk);
        #1;
        drop_rst_n();
        presetn = 1'b0;
        core_reset_asserted();
        #(core_reset_ns());

        // presetn 1 ns after a pclk edge of the chosen phase
        @(posedge pclk);
        skew = clk_offset_ns();
        for (int wait_edges = 0; (skew < clk_period_ns / 2.0) != parity; wait_edges++) begin
          if (wait_edges >= PHASE_WAIT_EDGES) begin
            fail($sformatf("no pclk edge of parity %0d against clk in %0d edges", parity, PHASE_WAIT_EDGES));
            break;
          end
          @(posedge pclk);
          skew = clk_offset_ns();
        end
        #1;
        fork
          begin
            #(GAP_LEAD_NS);
            presetn = 1'b1;
          end
          begin
            #(GAP_LEAD_NS + gap);
            rst_n        = 1'b1;
            release_edge = edge_count;
          end
        join

        repeat (40) @(posedge pclk);
        apb_access(0, ADDR_FRAMING, 32'h0, 0, data, error, waits, done);
        offsets = offsets + 1;
        if (!done) begin
          hung = hung + 1;
          $display("NOTE %s: FRAMING read hung with rst_n released at %0d ns from presetn, pclk %0.2f ns after clk",
                   test_name, gap, skew);
        end else if (error || data !== 32'h0) begin
          fail($sformatf("rst_n released at %0d ns from presetn: FRAMING read apb_pslverr %b data %08h",
                         gap, error, data));
        end
      end
    end
    $display("NOTE %s: %0d of %0d release offsets left the core unreachable", test_name, hung, offsets);
  endtask

  // rst_n dropped exactly on a rising and on a falling clk edge, woken by
  // the edge and at the end of a delay, in mid-traffic and during a
  // readout. During a readout det_ready is held low, so that det_valid
  // stands high at the drop. No check_outputs_cleared follows a readout
  // drop, so the checks at the clk edges alone judge det_valid there. A
  // ninth drop, a quarter period after a rising edge in a readout, is
  // judged by the next falling edge alone.
  // Called in the low phase after rising edge k, with edge_count at k.
  // Rising edge k is the clock's edge 2k - 1, so the delays end on the
  // clock's own edge times. They are set before the clock sets its own
  // delay to that edge, so that in a simulator that keeps that order the
  // drop runs ahead of the clock in the time step, and after it when
  // woken by the edge.
  task automatic drop_at(input int where, output logic ready, output logic valid, output logic clock);
    case (where)
      0: @(posedge clk);
      1: @(negedge clk);
      2: #(real'(2 * edge_count + 3) * clk_period_ns / 2.0 - $realtime);
      3: #(real'(2 * edge_count + 2) * clk_period_ns / 2.0 - $realtime);
      default: begin
        @(posedge clk);
        #(clk_period_ns / 4.0);
      end
    endcase
    ready = bf_ready;
    valid = det_valid;
    clock = clk;
    drop_rst_n();
    core_reset_asserted();
  endtask

  function automatic string drop_name(input int where);
    case (where)
      0: return "on a rising clk edge, woken by it";
      1: return "on a falling clk edge, woken by it";
      2: return "on a rising clk edge, at the end of a delay";
      3: return "on a falling clk edge, at the end of a delay";
      default: return "a quarter period after a rising clk edge";
    endcase
  endfunction

  task automatic test_reset_edges();
    bit      ok;
    int      held;
    realtime offset;
    logic    ready;
    logic    valid;
    logic    clock;
    load_case(case_or("short"), ok);
    if (!ok)
      return;
    write_config(0, 1);
    for (int readout = 0; readout < 2; readout++) begin
      for (int where = 0; where < 4 + readout; where++) begin
        start_case(1);
        if (readout) begin
          wait_detections(random_range(1, BEAMS - 2));
          sink_low_cycles = 64;
          held            = 0;
          do begin
            @(negedge clk);
            #(clk_period_ns / 8.0);
            held = held + 1;
          end while (det_valid !== 1'b1 && held < 64);
        end else begin
          // The first drop meets a pair offered with bf_ready high. For the
          // others the source pauses, so that no pair lowers bf_ready
          // before the drop.
          wait_accepted(random_range(BEAMS, pair_total / 2));
          source_pause = (where != 0);
          held         = 0;
          do begin
            @(negedge clk);
            #(clk_period_ns / 8.0);
            held = held + 1;
          end while (!(bf_ready === 1'b1 && (bf_valid === 1'b1 || source_pause)) && held < 64);
        end
        drop_at(where, ready, valid, clock);
        source_pause = 0;
        if (readout ? (valid !== 1'b1) : (ready !== 1'b1))
          fail($sformatf("reset_edges: %s not high as rst_n fell", readout ? "det_valid" : "bf_ready"));
        offset = clk_offset_ns();
        $display("NOTE reset_edges: rst_n fell %s at %0.3f ns (%0.3f ns after the rising edge), %s, bf_ready %b det_valid %b, clk %b",
                 drop_name(where), $realtime, offset, readout ? "readout" : "traffic", ready, valid, clock);
        if (where < 4 && (offset - ((where % 2 == 0) ? 0.0 : clk_period_ns / 2.0) > EDGE_TOLERANCE_NS ||
                          offset - ((where % 2 == 0) ? 0.0 : clk_period_ns / 2.0) < -EDGE_TOLERANCE_NS))
          fail($sformatf("reset_edges: rst_n fell %0.3f ns after the rising clk edge, not on the edge", offset));
        if (!readout)
          check_outputs_cleared();
        #(core_reset_ns());
        reset_phase();
        sink_low_cycles = 0;
        rst_n           = 1'b1;
        release_edge    = edge_count;
        wait_core_ready();
        wait_tail(random_range(16, 64));
      end
    end
    start_case(1);
    finish_case();
    check_counters();
  endtask

  task automatic test_release_gap();
    sweep_release_gap();
    registers_done = 1;
  endtask

  task automatic test_owed();
    play_owed_case(case_or("owed"), 0);
    if (case_choice.len() == 0)
      play_burst_case("burst", 1);
  endtask

  // ====================================================================
  // Main
  // ====================================================================
  task automatic read_settings();
    int unsigned hash;
    real         phase;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.0;
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_choice))
      case_choice = "";
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = WATCHDOG_US;
    hash = 32'h811C_9DC5;
    for (int index = 0; index < test_name.len(); index++)
      hash = (hash ^ int'(test_name[index])) * 32'h0100_0193;
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    test_random = hash ^ (seed * 32'h9E37_79B9);
    if (test_random == 0)
      test_random = 1;
    sink_random = test_random ^ 32'h5bd1_e995;
    if (sink_random == 0)
      sink_random = 1;
    // pclk's first rising edge 3.30 to 3.90 ns into the run. At 8.0 ns the
    // clk edges fall on a 4 ns grid and pclk's edges stay clear of them; at
    // any other period pclk's edges drift across clk's and meet them, and
    // every check that reads a port against a clk edge holds there too.
    pclk_phase_ns = 3.3 + 0.05 * real'(next_random(test_random) % 13);
    if ($value$plusargs("pclk_phase_ns=%f", phase))
      pclk_phase_ns = phase;
  endtask

  task automatic clear_state();
    edge_count         = 0;
    release_edge       = 0;
    clk_rise_ns        = 0.0;
    rst_n_fall_ns      = -1.0;
    pclk_rise_ns       = 0.0;
    ready_release_edge = 0;
    ready_owed         = 0;
    ready_exact        = 0;
    ready_exact_resets = 0;
    ready_resets       = 0;
    ready_edges_max    = 0;
    core_resets        = 0;
    reset_at_edge      = 0;
    core_reset_seen    = 0;
    apb_reset_seen     = 0;
    errors             = 0;
    finished           = 0;
    cases_run          = 0;
    registers_done     = 0;
    detections_checked = 0;
    monitor_checked    = 0;
    total_accepted     = 0;
    pair_total         = 0;
    det_total          = 0;
    mon_total          = 0;
    ping_total         = 0;
    framing_expect     = 0;
    has_config_next    = 0;
    has_calib_next     = 0;
    case_name          = "";
    source_mode        = SOURCE_IDLE;
    source_index       = 0;
    source_tail        = 0;
    source_next_edge   = 0;
    source_phase       = -1;
    source_gaps        = 0;
    source_pause       = 0;
    source_hold_first  = 0;
    source_hold_index  = -1;
    source_offering    = 0;
    offer_mode         = SOURCE_IDLE;
    offer_index        = 0;
    offer_taken        = 0;
    source_resets      = 0;
    pairs_accepted     = 0;
    tail_accepted      = 0;
    stall_cycles       = 0;
    hold_active        = 0;
    hold_counted       = 0;
    ready_before       = 1'b0;
    sink_mode          = SINK_READY;
    sink_percent       = 100;
    sink_throttle      = 1;
    sink_low_cycles    = 0;
    sink_cycle         = 0;
    sink_taken         = 0;
    sink_resets        = 0;
    held_valid         = 0;
    drops_allowed      = 0;
    monitor_exact      = 1;
    calib_window       = 0;
    apb_abandoned      = 0;
    expect_restart();
  endtask

  task automatic drive_idle();
    scan_clk    = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    bf_valid    = 1'b0;
    bf_data     = '0;
    bf_first    = 1'b0;
    bf_last     = 1'b0;
    det_ready   = 1'b0;
    rst_n       = 1'b1;
    presetn     = 1'b1;
  endtask

  // Each edge is timed from the start of the run, so that a half period
  // that is not a whole number of ps does not drift.
  task automatic core_clock();
    clk = 1'b0;
    for (longint number = 1; ; number++) begin
      #(real'(number) * clk_period_ns / 2.0 - $realtime);
      if (clk == 1'b0)
        clk_rise_ns = $realtime;
      clk = ~clk;
    end
  endtask

  task automatic apb_clock();
    pclk = 1'b0;
    #(pclk_phase_ns);
    forever begin
      pclk_rise_ns = $realtime;
      pclk         = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  endtask

  task automatic watchdog();
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0d us", watchdog_us));
    finish_run();
  endtask

  initial begin : main
    clear_state();
    read_settings();
    drive_idle();
    fork
      core_clock();
      apb_clock();
      watchdog();
    join_none
    $display("BENCH START test=%s clk %0.3f ns, pclk phase %0.2f ns, seed %0d", test_name, clk_period_ns,
             pclk_phase_ns, seed);

    power_up();
    case (test_name)
      "workload":    test_workload();
      "phases":      test_phases();
      "stalls":      test_stalls();
      "reset_core":  test_reset_core();
      "reset_apb":   test_reset_apb();
      "reset_both":  test_reset_both();
      "framing":     test_framing();
      "monitor":     test_monitor();
      "calib":       test_calib();
      "pings":       test_pings();
      "config":      test_config();
      "registers":   test_registers();
      "owed":        test_owed();
      "release_gap": test_release_gap();
      "reset_edges": test_reset_edges();
      default:       fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
