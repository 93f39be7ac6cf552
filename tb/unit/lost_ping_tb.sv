// ======================================================================
// lost_ping_tb.sv : pings beyond the 255th owed one
// ======================================================================

module lost_ping_tb;
  import bdu_pkg::*;

  // ====================================================================
  // Limits and addresses
  // ====================================================================

  localparam int          PING_PAIRS      = 4096;
  localparam int          LONG_PINGS      = 4;
  localparam int          RECORD_SETS     = 6;
  localparam int          MAX_PAIRS       = LONG_PINGS * PING_PAIRS + 1;
  localparam int          MAX_RECORDS     = 260 * BEAMS;
  localparam int          OWED_LIMIT      = 255;
  localparam int          WINDOW_CYCLES   = 64;
  localparam int          ERROR_LIMIT     = 12;
  localparam int          APB_WAIT_LIMIT  = 2000;
  localparam int          READY_TRIES     = 64;
  localparam int          STALL_LIMIT     = 32;
  localparam int          FIRST_WAIT      = 2000;
  localparam int          QUIET_CYCLES    = 400;
  localparam int          RECORD_WAIT     = 3000;
  localparam int          Y_DELAY         = 100;
  localparam int          WATCHDOG_MS     = 6;
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_GATE       = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD  = 12'h00C;
  localparam logic [11:0] ADDR_PINGS      = 12'h010;
  localparam logic [11:0] ADDR_FRAMING    = 12'h014;
  localparam logic [11:0] ADDR_DROPS      = 12'h018;
  localparam logic [11:0] ADDR_CALIB      = 12'h400;
  localparam logic [31:0] CALIB_ON        = 32'h0000_0002;
  localparam logic [31:0] CALIB_OFF       = 32'h0000_0000;
  // Bit 4 (uncalibrated) belongs to a later release and is not compared
  localparam logic [63:0] COMPARE_MASK    = ~64'h10;

  // Long pings and record sets of the case files
  localparam int          PING_0          = 0;
  localparam int          PING_255        = 1;
  localparam int          PING_X          = 2;
  localparam int          PING_LOST       = 3;

  // ====================================================================
  // Block
  // ====================================================================

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic              rst_n = 1'b1;
  logic              presetn = 1'b1;
  logic [CHAINS-1:0] scan_out;
  logic              apb_psel = 1'b0;
  logic              apb_penable = 1'b0;
  logic              apb_pwrite = 1'b0;
  logic [11:0]       apb_paddr = '0;
  logic [31:0]       apb_pwdata = '0;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic              bf_valid = 1'b0;
  logic              bf_ready;
  logic [63:0]       bf_data = '0;
  logic              bf_first = 1'b0;
  logic              bf_last = 1'b0;
  logic              det_valid;
  logic              det_ready = 1'b0;
  logic [63:0]       det_data;
  logic              det_kind;
  logic              det_last;

  always #4 clk = !clk;
  always #10 pclk = !pclk;

  bdu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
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
  // Case
  // ====================================================================

  logic [71:0] pairs    [MAX_PAIRS];
  logic [63:0] sets     [RECORD_SETS * BEAMS];
  logic [31:0] counts   [5];
  logic [31:0] calib_entry;

  task automatic load_case(input string folder);
    $readmemh({folder, "/count.hex"}, counts);
    if ($isunknown(counts[4])) begin
      $fatal(1, "FAIL lost_ping_tb: no case in %s", folder);
    end
    if (counts[0] != LAGS) begin
      $fatal(1, "FAIL lost_ping_tb: case for K = %0d, RTL built with K = %0d", counts[0], LAGS);
    end
    if (counts[1] != PING_PAIRS || counts[2] != LONG_PINGS || counts[3] != RECORD_SETS) begin
      $fatal(1, "FAIL lost_ping_tb: count.hex gives %0d pairs a ping, %0d pings and %0d record sets",
             counts[1], counts[2], counts[3]);
    end
    calib_entry = counts[4];
    $readmemh({folder, "/pairs.hex"}, pairs);
    $readmemh({folder, "/det.hex"}, sets);
    if ($isunknown(pairs[MAX_PAIRS - 1]) || $isunknown(sets[RECORD_SETS * BEAMS - 1])) begin
      $fatal(1, "FAIL lost_ping_tb: %s holds fewer pairs or records than count.hex", folder);
    end
  endtask

  // Model record of a long ping, numbered
  function automatic logic [63:0] model_record(input int ping_file, input bit calibrated, input int beam,
                                               input int ping);
    return sets[(2 * ping_file + int'(calibrated)) * BEAMS + beam] | (64'(ping & 16'hFFFF) << 8);
  endfunction

  // A dropped record keeps its beam and ping and carries no payload
  function automatic logic [63:0] dropped_record(input int beam, input int ping);
    return (64'(beam) << 24) | (64'(ping & 16'hFFFF) << 8) | 64'h2;
  endfunction

  function automatic logic [63:0] empty_record(input int beam, input int ping);
    return (64'(beam) << 24) | (64'(ping & 16'hFFFF) << 8);
  endfunction

  // ====================================================================
  // Point settings
  // ====================================================================

  typedef enum int {LOSS_SINGLE, LOSS_LONG, LOSS_TWO, SWEEP, HISTORY} scenario_e;

  scenario_e scenario;
  int        part;
  bit        calibrated;
  int        lost_pings;
  int        offset;
  bit        kept;
  string     label;

  // ====================================================================
  // Record capture
  // ====================================================================

  logic [63:0] got      [MAX_RECORDS];
  logic        got_last [MAX_RECORDS];
  logic        got_kind [MAX_RECORDS];

  int errors;
  int point_errors;
  int edge_count;
  int accepted;
  int accept_edge;
  int records;
  int record_errors;
  int toggle_edge;
  int ping_0_end_edge;
  int ping_255_end_edge;

  function automatic void fail(input string text);
    errors++;
    point_errors++;
    $display("ERROR %s edge %0d: %s", label, edge_count, text);
  endfunction

  // Only the first few wrong records of a point are shown
  function automatic void record_fail(input string text);
    errors++;
    point_errors++;
    record_errors++;
    if (record_errors <= ERROR_LIMIT) begin
      $display("ERROR %s edge %0d: %s", label, edge_count, text);
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (bf_valid === 1'b1 && bf_ready === 1'b1) begin
      accepted++;
      accept_edge = edge_count;
    end
    if (det_valid === 1'b1 && det_ready === 1'b1) begin
      if (records < MAX_RECORDS) begin
        got[records]      = det_data;
        got_last[records] = det_last;
        got_kind[records] = det_kind;
      end
      records++;
      if (records == BEAMS) begin
        ping_0_end_edge = edge_count;
      end
      if (records == OWED_LIMIT * BEAMS + BEAMS) begin
        ping_255_end_edge = edge_count;
      end
    end
  end

  // ====================================================================
  // Detection stream sink
  // ====================================================================

  typedef enum int {READY_LOW, READY_HIGH, READY_HOLD} ready_e;

  ready_e ready_mode = READY_LOW;

  // In the hold mode the last record of ping 0 waits until the planned
  // toggle edge, so that the permit toggles at exactly that edge.
  always @(negedge clk) begin
    case (ready_mode)
      READY_LOW:  det_ready = 1'b0;
      READY_HIGH: det_ready = 1'b1;
      READY_HOLD: det_ready = records < BEAMS - 1 || edge_count + 1 >= toggle_edge;
    endcase
  end

  // ====================================================================
  // APB
  // ====================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;

    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;

    waits = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits >= APB_WAIT_LIMIT) begin
        $fatal(1, "FAIL lost_ping_tb: APB access to %03h has no apb_pready", address);
      end
      @(negedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr !== 1'b0;

    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    bit          error;

    apb_access(1'b1, address, value, data, error);
    if (error) begin
      fail($sformatf("write of %08h to %s ended with apb_pslverr", value, name));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string name, input string meaning);
    logic [31:0] data;
    bit          error;

    apb_access(1'b0, address, 32'h0, data, error);
    if (error) begin
      fail($sformatf("%s read ended with apb_pslverr", name));
    end else if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s reads %08h, expected %08h%s", name, data & mask, value & mask, meaning));
    end
  endtask

  // Repeated until the core answers, which is after the configuration
  // has been staged
  task automatic wait_core_ready();
    logic [31:0] data;
    bit          error;

    for (int tries = 0; tries < READY_TRIES; tries++) begin
      apb_access(1'b0, ADDR_DROPS, 32'h0, data, error);
      if (!error) begin
        return;
      end
    end
    $fatal(1, "FAIL lost_ping_tb: the core does not answer after its reset");
  endtask

  // ====================================================================
  // Source
  // ====================================================================

  task automatic offer(input logic [71:0] word, input int planned, input bit strict, input string name);
    int index;

    while (edge_count + 1 < planned) begin
      @(negedge clk);
    end
    index    = accepted;
    bf_valid = 1'b1;
    {bf_last, bf_first, bf_data} = word[65:0];
    for (int wait_cycles = 0; accepted == index; wait_cycles++) begin
      if (wait_cycles > STALL_LIMIT) begin
        $fatal(1, "FAIL lost_ping_tb: %s not accepted within %0d cycles", name, STALL_LIMIT);
      end
      @(negedge clk);
    end
    bf_valid = 1'b0;
    if (strict && accept_edge != planned) begin
      fail($sformatf("%s accepted at edge %0d, planned for %0d", name, accept_edge, planned));
    end
  endtask

  // One pair every 2 cycles from the first acceptance on
  task automatic send_long(input int ping_file, input int first_edge, input bit strict, input string name);
    int planned;

    planned = first_edge;
    for (int index = 0; index < PING_PAIRS; index++) begin
      offer(pairs[ping_file * PING_PAIRS + index], planned, strict || index > 0,
            $sformatf("%s pair %0d", name, index));
      planned = accept_edge + 2;
    end
  endtask

  task automatic send_single(input string name);
    offer(pairs[LONG_PINGS * PING_PAIRS], edge_count + 2, 1'b0, name);
  endtask

  // ====================================================================
  // Expected records
  // ====================================================================

  // want: the record; other: the same record with the other calibration
  // setting, or all X where the setting does not show
  task automatic expected(input int ping, input int beam, output logic [63:0] want,
                          output logic [63:0] other);
    int last_long;

    other     = 'x;
    last_long = (scenario == HISTORY) ? PING_255 : PING_X;
    if (ping == 0) begin
      want  = model_record(PING_0, calibrated, beam, ping);
      other = model_record(PING_0, !calibrated, beam, ping);
    end else if (ping < OWED_LIMIT) begin
      want = dropped_record(beam, ping);
    end else if (ping == OWED_LIMIT) begin
      if ((scenario == LOSS_SINGLE || scenario == HISTORY) && beam != 0) begin
        want  = model_record(PING_255, calibrated, beam, ping);
        other = model_record(PING_255, !calibrated, beam, ping);
      end else begin
        want = dropped_record(beam, ping);
      end
    end else if (ping == OWED_LIMIT + 1 && scenario == SWEEP && kept) begin
      want  = model_record(PING_X, 1'b1, beam, ping);
      other = model_record(PING_X, 1'b0, beam, ping);
    end else if (beam == 0) begin
      want = empty_record(beam, ping);
    end else begin
      // Ping Y has beam 0 alone, so the other beams keep the state of the
      // long ping before it and are sent with Y's setting (off)
      want  = model_record(last_long, 1'b0, beam, ping);
      other = model_record(last_long, 1'b1, beam, ping);
    end
    if (want[0] !== 1'b1) begin
      other = 'x;
    end
  endtask

  task automatic check_records(input int pings);
    logic [63:0] want;
    logic [63:0] other;
    int          ping;
    int          beam;

    record_errors = 0;
    if (records != pings * BEAMS) begin
      fail($sformatf("%0d records taken, expected %0d pings of %0d", records, pings, BEAMS));
    end
    for (int index = 0; index < records && index < MAX_RECORDS; index++) begin
      ping = index / BEAMS;
      beam = index % BEAMS;
      expected(ping, beam, want, other);
      if (got_kind[index] !== 1'b0) begin
        record_fail($sformatf("ping %0d beam %0d: monitor record with the monitor off", ping, beam));
      end
      if (got_last[index] !== (beam == BEAMS - 1)) begin
        record_fail($sformatf("ping %0d beam %0d: det_last is %b", ping, beam, got_last[index]));
      end
      if ((got[index] & COMPARE_MASK) === (want & COMPARE_MASK)) begin
        continue;
      end
      if (got[index][23:8] !== 16'(ping)) begin
        record_fail($sformatf("record %0d numbered ping %0d, expected %0d (%016h, expected %016h)", index,
                              got[index][23:8], ping, got[index], want));
      end else if (want[1] === 1'b1 && got[index][1] !== 1'b1) begin
        record_fail($sformatf("ping %0d beam %0d: overwritten beam sent as %016h, expected dropped %016h",
                              ping, beam, got[index], want));
      end else if (!$isunknown(other) && (got[index] & COMPARE_MASK) === (other & COMPARE_MASK)) begin
        record_fail($sformatf("ping %0d beam %0d: wrong calibration, %016h, expected %016h", ping, beam,
                              got[index], want));
      end else begin
        record_fail($sformatf("ping %0d beam %0d: record %016h, expected %016h", ping, beam, got[index],
                              want));
      end
    end
    if (record_errors > ERROR_LIMIT) begin
      $display("ERROR %s: %0d wrong records in all", label, record_errors);
    end
  endtask

  // Dropped records the stream carried
  function automatic int dropped_seen();
    int count;

    count = 0;
    for (int index = 0; index < records && index < MAX_RECORDS; index++) begin
      count += int'(got[index][1] === 1'b1 && got_kind[index] === 1'b0);
    end
    return count;
  endfunction

  // ====================================================================
  // Sequence
  // ====================================================================

  task automatic core_reset();
    @(negedge clk);
    rst_n      = 1'b0;
    bf_valid   = 1'b0;
    ready_mode = READY_LOW;
    det_ready  = 1'b0;
    #200;
    records           = 0;
    toggle_edge       = 0;
    ping_0_end_edge   = 0;
    ping_255_end_edge = 0;
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  task automatic wait_first_record(output bit seen);
    seen = 1'b0;
    for (int cycles = 0; cycles < FIRST_WAIT; cycles++) begin
      @(negedge clk);
      if (det_valid === 1'b1) begin
        seen = 1'b1;
        return;
      end
    end
    fail($sformatf("no record of ping 0 within %0d cycles of its end", FIRST_WAIT));
  endtask

  // Returns once the count is reached or no record came for RECORD_WAIT
  // cycles; without a count it waits for the quiet alone
  task automatic wait_records(input int count, output bit reached);
    int idle;
    int seen;

    idle = 0;
    seen = records;
    while ((count == 0 || records < count) && idle < RECORD_WAIT) begin
      @(negedge clk);
      idle = (records == seen && det_valid !== 1'b1) ? idle + 1 : 0;
      seen = records;
    end
    reached = count != 0 && records >= count;
  endtask

  // Pings 0 to 255 with ping 0's first record waiting on det_*
  task automatic send_owed(output bit ready);
    wait_first_record(ready);
    if (!ready) begin
      return;
    end
    for (int ping = 1; ping < OWED_LIMIT; ping++) begin
      send_single($sformatf("ping %0d", ping));
    end
    send_long(PING_255, edge_count + 2, 1'b0, "ping 255");
  endtask

  // Staged for the next ping once the first pair of this one is taken
  task automatic stage_after_first(input logic [31:0] control);
    int taken;

    taken = accepted;
    wait (accepted > taken);
    apb_write(ADDR_CONTROL, control, "CONTROL");
  endtask

  task automatic configure(input logic [31:0] control);
    apb_write(ADDR_GATE, 32'hFFFF_0000, "GATE");
    apb_write(ADDR_THRESHOLD, 32'h0, "THRESHOLD");
    apb_write(ADDR_CONTROL, control, "CONTROL");
  endtask

  // DROPS counts the dropped records sent and 256 for each lost ping
  task automatic finish_point(input int pings, input int framing);
    bit reached;
    int expected_drops;

    wait_records(0, reached);
    repeat (QUIET_CYCLES) @(negedge clk);
    check_records(pings);
    expected_drops = dropped_seen() + BEAMS * lost_pings;
    if (expected_drops > 16'hFFFF) begin
      expected_drops = 16'hFFFF;
    end
    apb_expect(ADDR_DROPS, 32'(expected_drops), 32'h0000_FFFF, "DROPS",
               (part == 2 && kept) ? ": kept ping counted as lost" : "");
    apb_expect(ADDR_PINGS, 32'(pings), 32'h0000_FFFF, "PINGS", "");
    apb_expect(ADDR_FRAMING, 32'(framing), 32'h0000_FFFF, "FRAMING", "");
  endtask

  // --------------------------------------------------------------------
  // Part 1: pings lost with det_ready low
  // --------------------------------------------------------------------
  task automatic run_part_1();
    bit ready;
    int singles;

    calibrated = 1'b0;
    lost_pings = (scenario == LOSS_TWO) ? 2 : 1;
    singles    = (OWED_LIMIT - 1) + int'(scenario != LOSS_LONG);
    configure(CALIB_OFF);

    send_long(PING_0, edge_count + 2, 1'b0, "ping 0");
    send_owed(ready);
    if (!ready) begin
      return;
    end
    case (scenario)
      LOSS_SINGLE: send_single("lost ping");
      LOSS_LONG:   send_long(PING_LOST, edge_count + 2, 1'b0, "lost ping");
      LOSS_TWO: begin
        send_long(PING_LOST, edge_count + 2, 1'b0, "first lost ping");
        send_single("second lost ping");
      end
      default: $fatal(1, "FAIL lost_ping_tb: scenario %s is not of part 1", scenario.name());
    endcase

    // Only ping 0 has reached the buffer, and it drops nothing
    repeat (QUIET_CYCLES) @(negedge clk);
    apb_expect(ADDR_DROPS, 32'(BEAMS * lost_pings), 32'h0000_FFFF, "DROPS before the readout", "");
    apb_expect(ADDR_PINGS, 32'h0, 32'h0000_FFFF, "PINGS before the readout", "");

    ready_mode = READY_HIGH;
    finish_point(OWED_LIMIT + 1, singles);
  endtask

  // --------------------------------------------------------------------
  // Part 2: ping X against the permit toggle, and the history point
  // --------------------------------------------------------------------
  task automatic run_part_2();
    bit ready;
    bit reached;
    int x_start;
    int x_end;
    int pings;

    calibrated = 1'b1;
    configure(CALIB_ON);
    send_long(PING_0, edge_count + 2, 1'b0, "ping 0");

    if (scenario == HISTORY) begin
      // Ping 255 with calibration on, the lost ping after it with it off
      wait_first_record(ready);
      if (!ready) begin
        return;
      end
      for (int ping = 1; ping < OWED_LIMIT; ping++) begin
        send_single($sformatf("ping %0d", ping));
      end
      fork
        send_long(PING_255, edge_count + 2, 1'b0, "ping 255");
        stage_after_first(CALIB_OFF);
      join
      send_single("lost ping");
      lost_pings = 1;
      repeat (QUIET_CYCLES) @(negedge clk);
      ready_mode = READY_HIGH;
    end else begin
      send_owed(ready);
      if (!ready) begin
        return;
      end

      // X right behind ping 255; its end is planned to the edge
      x_start = accept_edge + 2;
      x_end   = x_start + 2 * (PING_PAIRS - 1);
      toggle_edge = x_end + offset;
      ready_mode  = READY_HOLD;
      fork
        send_long(PING_X, x_start, 1'b1, "ping X");
        stage_after_first(CALIB_OFF);
      join
      if (accept_edge != x_end) begin
        fail($sformatf("last pair of X at edge %0d, planned for %0d", accept_edge, x_end));
      end
      wait_records(BEAMS, reached);
      if (!reached) begin
        fail("ping 0 not read out");
        return;
      end
      if (ping_0_end_edge != toggle_edge) begin
        fail($sformatf("last record of ping 0 taken at edge %0d, planned for %0d", ping_0_end_edge,
                       toggle_edge));
      end
      ready_mode = READY_HIGH;
    end

    // Y after the last record of ping 255
    wait_records((OWED_LIMIT + 1) * BEAMS, reached);
    if (!reached) begin
      fail($sformatf("ping 255 not read out, %0d records taken", records));
      return;
    end
    while (edge_count < ping_255_end_edge + Y_DELAY) begin
      @(negedge clk);
    end
    send_single("ping Y");

    // The outcome is read from the number of pings that leave
    wait_records(0, reached);
    repeat (QUIET_CYCLES) @(negedge clk);
    if (scenario == HISTORY) begin
      kept  = 1'b0;
      pings = OWED_LIMIT + 2;
    end else begin
      kept = records > (OWED_LIMIT + 2) * BEAMS;
      if (kept && offset >= WINDOW_CYCLES) begin
        fail($sformatf("X kept, though it ended %0d cycles before the permit toggled", offset));
      end
      if (!kept && offset < 0) begin
        fail($sformatf("X lost, though it ended %0d cycles after the permit toggled", -offset));
      end
      lost_pings = int'(!kept);
      pings      = OWED_LIMIT + 2 + int'(kept);
    end
    finish_point(pings, OWED_LIMIT + int'(scenario == HISTORY));
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    string folder;
    string name;
    int    first;
    int    last;
    int    step;
    int    points;
    int    failed_points;
    string outcomes;
    string failures;

    if (!$value$plusargs("case_dir=%s", folder)) begin
      $fatal(1, "FAIL lost_ping_tb: no +case_dir");
    end
    if (!$value$plusargs("part=%d", part) || (part != 1 && part != 2)) begin
      $fatal(1, "FAIL lost_ping_tb: +part must be 1 or 2");
    end
    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "FAIL lost_ping_tb: no +case");
    end
    if (part == 1 && name == "a") begin
      scenario = LOSS_SINGLE;
    end else if (part == 1 && name == "b") begin
      scenario = LOSS_LONG;
    end else if (part == 1 && name == "c") begin
      scenario = LOSS_TWO;
    end else if (part == 2 && name == "sweep") begin
      scenario = SWEEP;
    end else if (part == 2 && name == "history") begin
      scenario = HISTORY;
    end else begin
      $fatal(1, "FAIL lost_ping_tb: part %0d has no case %s", part, name);
    end
    first = 0;
    last  = 0;
    step  = 1;
    if (scenario == SWEEP) begin
      if (!$value$plusargs("first=%d", first) || !$value$plusargs("last=%d", last)
          || !$value$plusargs("step=%d", step) || step < 1 || last < first) begin
        $fatal(1, "FAIL lost_ping_tb: the sweep needs +first, +last and +step (at least 1)");
      end
    end
    load_case(folder);

    // Both resets, rst_n released away from a rising clk edge. They fall
    // after time 0, where the initial values give no edge.
    #2;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #200;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    apb_expect(ADDR_ID, 32'(LAGS), 32'h0000_00FF, "ID", "");

    // The table has no reset value and keeps its contents through a core reset
    for (int beam = 0; beam < BEAMS; beam++) begin
      apb_write(ADDR_CALIB + 12'(4 * beam), calib_entry, "CALIB");
    end

    points        = 0;
    failed_points = 0;
    outcomes      = "";
    failures      = "";
    for (offset = first; offset <= last; offset += step) begin
      if (points > 0) begin
        core_reset();
      end
      point_start  = $realtime;
      point_errors = 0;
      kept         = 1'b0;
      label = (scenario == SWEEP) ? $sformatf("part 2 d = %0d", offset) : $sformatf("part %0d case %s", part, name);
      if (part == 1) begin
        run_part_1();
      end else begin
        run_part_2();
      end
      points++;
      if (scenario == SWEEP) begin
        outcomes = {outcomes, kept ? "k" : "l"};
        $display("POINT K = %0d d = %0d: X %s, %0d errors", LAGS, offset, kept ? "kept" : "lost", point_errors);
      end
      if (point_errors != 0) begin
        failed_points++;
        failures = {failures, $sformatf(" %0d", offset)};
      end
    end

    if (errors != 0) begin
      if (scenario == SWEEP) begin
        $fatal(1, "FAIL lost_ping_tb K = %0d part 2 sweep %0d..%0d step %0d: %0d of %0d points failed (d =%s), %0d errors",
               LAGS, first, last, step, failed_points, points, failures, errors);
      end
      $fatal(1, "FAIL lost_ping_tb K = %0d part %0d case %s: %0d errors", LAGS, part, name, errors);
    end
    if (scenario == SWEEP) begin
      $display("PASS lost_ping_tb K = %0d part 2 sweep %0d..%0d step %0d: %0d points, outcomes %s",
               LAGS, first, last, step, points, outcomes);
    end else begin
      $display("PASS lost_ping_tb K = %0d part %0d case %s: %0d records, DROPS checked", LAGS, part, name,
               records);
    end
    $finish;
  end

  // A point takes about 1.7 ms of simulated time
  realtime point_start;

  initial begin
    point_start = 0;
    forever begin
      #1ms;
      if ($realtime - point_start > WATCHDOG_MS * 1ms) begin
        $fatal(1, "FAIL lost_ping_tb: watchdog, a point took more than %0d ms", WATCHDOG_MS);
      end
    end
  end

endmodule
