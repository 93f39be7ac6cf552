// ======================================================================
// owed_calib_tb.sv : calibration setting of an owed ping
// ======================================================================

module owed_calib_tb;
  import bdu_pkg::*;

  // ====================================================================
  // Limits and addresses
  // ====================================================================

  localparam int          A_PAIRS         = 4096;
  localparam int          SINGLES         = 3;
  localparam int          RECORD_SETS     = 2;
  localparam int          PINGS_PLANNED   = 4;
  localparam int          FRAMING_PLANNED = 3;
  localparam int          MAX_PAIRS       = A_PAIRS + SINGLES;
  localparam int          MAX_RECORDS     = (PINGS_PLANNED + 2) * BEAMS;
  localparam int          HOLD_EDGES      = 14;
  localparam int          READOUT_EDGES   = 382;
  localparam int          WINDOW_CYCLES   = 64;
  localparam int          READY_DELAY     = 200;
  localparam int          ERROR_LIMIT     = 12;
  localparam int          APB_WAIT_LIMIT  = 2000;
  localparam int          READY_TRIES     = 64;
  localparam int          STALL_LIMIT     = 32;
  localparam int          FIRST_WAIT      = 2000;
  localparam int          QUIET_CYCLES    = 400;
  localparam int          RECORD_WAIT     = 3000;
  localparam int          WATCHDOG_US     = 1000;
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
  // Release 1.3 reads version 2 and carries the uncalibrated flag
  localparam logic [31:0] ID_EXPECTED     = {16'h5342, 8'd2, 8'(LAGS)};
  localparam logic [23:0] RANGE_LIMIT     = 24'hFF_FFFF;

  // Pings in readout order
  localparam int          PING_0          = 0;
  localparam int          PING_A          = 1;
  localparam int          PING_B          = 2;
  localparam int          PING_C          = 3;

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

  logic [71:0] pairs  [MAX_PAIRS];
  logic [63:0] sets   [RECORD_SETS * BEAMS];
  logic [31:0] table_entries [BEAMS];
  logic [31:0] counts [4];

  task automatic load_case(input string folder);
    $readmemh({folder, "/count.hex"}, counts);
    if ($isunknown(counts[3])) begin
      $fatal(1, "FAIL owed_calib_tb K = %0d: no case in %s", LAGS, folder);
    end
    if (counts[0] != LAGS) begin
      $fatal(1, "FAIL owed_calib_tb K = %0d: case written for K = %0d", LAGS, counts[0]);
    end
    if (counts[1] != A_PAIRS || counts[2] != SINGLES || counts[3] != RECORD_SETS) begin
      $fatal(1, "FAIL owed_calib_tb K = %0d: count.hex gives %0d pairs of A, %0d single pairs, %0d record sets",
             LAGS, counts[1], counts[2], counts[3]);
    end
    $readmemh({folder, "/pairs.hex"}, pairs);
    $readmemh({folder, "/det.hex"}, sets);
    $readmemh({folder, "/calib.hex"}, table_entries);
    if ($isunknown(pairs[MAX_PAIRS - 1]) || $isunknown(sets[RECORD_SETS * BEAMS - 1])
        || $isunknown(table_entries[BEAMS - 1])) begin
      $fatal(1, "FAIL owed_calib_tb K = %0d: %s holds fewer pairs, records or table entries than planned",
             LAGS, folder);
    end
  endtask

  // Model record of ping A, set 0 with calibration on and set 1 with it off
  function automatic logic [63:0] model_record(input bit calibrated, input int beam, input int ping);
    return sets[int'(!calibrated) * BEAMS + beam] | (64'(ping & 16'hFFFF) << 8);
  endfunction

  // A dropped record keeps its beam and ping and carries no payload
  function automatic logic [63:0] dropped_record(input int beam, input int ping);
    return (64'(beam) << 24) | (64'(ping & 16'hFFFF) << 8) | 64'h2;
  endfunction

  // ====================================================================
  // Point settings
  // ====================================================================

  int      offset;
  string   label;
  realtime point_start = 0;

  // ====================================================================
  // Record capture
  // ====================================================================

  logic [63:0] got      [MAX_RECORDS];
  logic        got_last [MAX_RECORDS];
  logic        got_kind [MAX_RECORDS];

  int errors;
  int point_errors;
  int record_errors;
  int edge_count;
  int accepted;
  int accept_edge;
  int records;
  int first_record_edge;
  int ping_0_end_edge;
  int toggle_edge;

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
      $display("ERROR %s: %s", label, text);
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
      if (records == 1) begin
        first_record_edge = edge_count;
        toggle_edge       = edge_count + READOUT_EDGES;
      end
      if (records == BEAMS) begin
        ping_0_end_edge = edge_count;
      end
    end
  end

  // ====================================================================
  // Detection stream sink
  // ====================================================================

  typedef enum int {READY_LOW, READY_HIGH, READY_HOLD} ready_e;

  ready_e ready_mode = READY_LOW;

  // The last record of ping 0 is held until the planned toggle edge, so
  // that the permit toggles at exactly that edge even if the readout runs
  // ahead of two records in three cycles.
  always @(negedge clk) begin
    case (ready_mode)
      READY_LOW:  det_ready = 1'b0;
      READY_HIGH: det_ready = 1'b1;
      READY_HOLD: det_ready = records != BEAMS - 1 || edge_count + 1 >= toggle_edge;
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
        $fatal(1, "FAIL owed_calib_tb K = %0d: APB access to %03h has no apb_pready", LAGS, address);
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
                            input string name);
    logic [31:0] data;
    bit          error;

    apb_access(1'b0, address, 32'h0, data, error);
    if (error) begin
      fail($sformatf("%s read ended with apb_pslverr", name));
    end else if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s reads %08h, expected %08h", name, data & mask, value & mask));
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
    $fatal(1, "FAIL owed_calib_tb K = %0d: the core does not answer after its reset", LAGS);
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
        $fatal(1, "FAIL owed_calib_tb K = %0d: %s not accepted within %0d cycles", LAGS, name, STALL_LIMIT);
      end
      @(negedge clk);
    end
    bf_valid = 1'b0;
    if (strict && accept_edge != planned) begin
      fail($sformatf("%s accepted at edge %0d, planned for %0d", name, accept_edge, planned));
    end
  endtask

  // One pair every 2 cycles from the first acceptance on
  task automatic send_a();
    int planned;

    planned = edge_count + 2;
    for (int index = 0; index < A_PAIRS; index++) begin
      offer(pairs[index], planned, index > 0, $sformatf("A pair %0d", index));
      planned = accept_edge + 2;
    end
  endtask

  // ====================================================================
  // Record checks
  // ====================================================================

  // Record fields
  function automatic logic [23:0] range_of(input logic [63:0] record);
    return record[63:40];
  endfunction

  function automatic logic [7:0] quality_of(input logic [63:0] record);
    return record[39:32];
  endfunction

  // Flags that the specification fixes for a record of a ping with fewer
  // than 16 samples, whose range and quality it leaves open. Returns the
  // first rule broken under the given setting, or an empty string.
  function automatic string flag_rule(input logic [63:0] record, input bit calibrated, input int beam);
    logic [7:0] min_quality;

    min_quality = table_entries[beam][31:24];
    if (record[7] !== 1'b0) begin
      return "bit 7 set";
    end
    if (record[1] === 1'b1) begin
      return "dropped";
    end
    if (record[0] !== 1'b1) begin
      if (range_of(record) !== 24'd0 || record[4:2] !== 3'b000) begin
        return "not found, with a range or flags";
      end
      return "";
    end
    if (record[4] !== !calibrated) begin
      return $sformatf("uncalibrated is %b", record[4]);
    end
    if (record[2] !== (calibrated && quality_of(record) < min_quality)) begin
      return $sformatf("weak is %b with quality %0d and min_quality %0d", record[2], quality_of(record),
                       min_quality);
    end
    if (record[3] === 1'b1 && (!calibrated || (range_of(record) !== 24'd0 && range_of(record) !== RANGE_LIMIT))) begin
      return "clamped, with a range inside the limits";
    end
    return "";
  endfunction

  task automatic check_short(input int index, input int ping, input int beam, input bit calibrated);
    string rule;
    string other;

    rule = flag_rule(got[index], calibrated, beam);
    if (rule == "") begin
      return;
    end
    other = flag_rule(got[index], !calibrated, beam);
    if (other == "") begin
      record_fail($sformatf("ping %0d beam %0d: wrong calibration, %016h has the flags of calibration %s",
                            ping, beam, got[index], calibrated ? "off" : "on"));
    end else begin
      record_fail($sformatf("ping %0d beam %0d: record %016h, %s", ping, beam, got[index], rule));
    end
  endtask

  // Every record of A that is sent whole carries A's own setting (on)
  task automatic check_a(input int index, input int beam);
    logic [63:0] want;
    logic [63:0] other;

    if (got[index][1] === 1'b1) begin
      if (got[index] !== dropped_record(beam, PING_A)) begin
        record_fail($sformatf("ping 1 beam %0d: dropped record %016h carries a payload, expected %016h", beam,
                              got[index], dropped_record(beam, PING_A)));
      end
      return;
    end
    want  = model_record(1'b1, beam, PING_A);
    other = model_record(1'b0, beam, PING_A);
    if (got[index] === want) begin
      return;
    end
    if (want[0] === 1'b1 && got[index] === other) begin
      record_fail($sformatf("ping 1 beam %0d: wrong calibration, %016h, expected %016h", beam, got[index], want));
    end else begin
      record_fail($sformatf("ping 1 beam %0d: record %016h, expected %016h", beam, got[index], want));
    end
  endtask

  // Outcome of A: 'w' whole, 'o' whole but beam 0 overwritten by B, 'd'
  // every record dropped, 'x' any other mix
  function automatic byte outcome_a();
    int dropped_rest;
    bit dropped_0;

    dropped_0    = got[PING_A * BEAMS][1] === 1'b1;
    dropped_rest = 0;
    for (int beam = 1; beam < BEAMS; beam++) begin
      dropped_rest += int'(got[PING_A * BEAMS + beam][1] === 1'b1);
    end
    if (dropped_rest == 0) begin
      return dropped_0 ? "o" : "w";
    end
    if (dropped_rest == BEAMS - 1 && dropped_0) begin
      return "d";
    end
    return "x";
  endfunction

  task automatic check_records(output byte outcome);
    int ping;
    int beam;

    record_errors = 0;
    outcome       = "-";
    if (records != PINGS_PLANNED * BEAMS) begin
      fail($sformatf("%0d records taken, expected %0d pings of %0d", records, PINGS_PLANNED, BEAMS));
      if (records < PINGS_PLANNED * BEAMS) begin
        return;
      end
    end

    for (int index = 0; index < PINGS_PLANNED * BEAMS; index++) begin
      ping = index / BEAMS;
      beam = index % BEAMS;
      if (got_kind[index] !== 1'b0) begin
        record_fail($sformatf("ping %0d beam %0d: monitor record with the monitor off", ping, beam));
      end
      if (got_last[index] !== (beam == BEAMS - 1)) begin
        record_fail($sformatf("ping %0d beam %0d: det_last is %b", ping, beam, got_last[index]));
      end
      if (got[index][31:8] !== {8'(beam), 16'(ping)}) begin
        record_fail($sformatf("record %0d is beam %0d of ping %0d, expected beam %0d of ping %0d (%016h)", index,
                              got[index][31:24], got[index][23:8], beam, ping, got[index]));
        continue;
      end
      case (ping)
        PING_0: check_short(index, ping, beam, 1'b1);
        PING_A: check_a(index, beam);
        PING_B: begin
          if (got[index] !== dropped_record(beam, ping)) begin
            record_fail($sformatf("ping 2 beam %0d: record %016h sent with C owed behind it, expected dropped %016h",
                                  beam, got[index], dropped_record(beam, ping)));
          end
        end
        default: check_short(index, ping, beam, 1'b0);
      endcase
    end

    // The walk of A starts with A alone owed, or with B too
    outcome = outcome_a();
    if (outcome == "x") begin
      fail("ping 1 sent partly dropped beyond beam 0, the first slot of B");
    end else if (outcome == "d" && offset < 0) begin
      fail($sformatf("ping 1 sent dropped, though B ended %0d cycles after the permit toggled", -offset));
    end else if (outcome != "d" && offset >= WINDOW_CYCLES) begin
      fail($sformatf("ping 1 sent whole, though B ended %0d cycles before the permit toggled", offset));
    end
    if (record_errors > ERROR_LIMIT) begin
      $display("ERROR %s: %0d wrong records in all", label, record_errors);
    end
  endtask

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
  // cycles
  task automatic wait_records(input int count, output bit reached);
    int idle;
    int seen;

    idle = 0;
    seen = records;
    while (records < count && idle < RECORD_WAIT) begin
      @(negedge clk);
      idle = (records == seen && det_valid !== 1'b1) ? idle + 1 : 0;
      seen = records;
    end
    reached = records >= count;
  endtask

  task automatic run_point(output byte outcome);
    bit ready;
    bit reached;
    int b_edge;

    outcome           = "-";
    records           = 0;
    first_record_edge = 0;
    ping_0_end_edge   = 0;
    toggle_edge       = 0;
    apb_write(ADDR_GATE, 32'hFFFF_0000, "GATE");
    apb_write(ADDR_THRESHOLD, 32'h0, "THRESHOLD");
    apb_write(ADDR_CONTROL, CALIB_ON, "CONTROL");

    // Ping 0 walked at once, its first record waiting on det_*
    offer(pairs[A_PAIRS], edge_count + 2, 1'b0, "ping 0");
    wait_first_record(ready);
    if (!ready) begin
      return;
    end

    // A owed behind it, calibration off from the next ping on
    send_a();
    apb_write(ADDR_CONTROL, CALIB_OFF, "CONTROL");
    repeat (READY_DELAY) @(negedge clk);
    if (records != 0) begin
      fail("a record taken with det_ready low");
      return;
    end

    // The toggle is planned from the first record, B and C from the toggle
    ready_mode = READY_HOLD;
    wait_records(1, reached);
    if (!reached) begin
      fail("no record of ping 0 taken");
      return;
    end
    b_edge = toggle_edge - offset;
    if (b_edge <= edge_count + 1) begin
      fail($sformatf("B planned for edge %0d, already past", b_edge));
      return;
    end
    offer(pairs[A_PAIRS + 1], b_edge, 1'b1, "B");
    offer(pairs[A_PAIRS + 2], b_edge + HOLD_EDGES, 1'b1, "C");

    wait_records(BEAMS, reached);
    if (!reached) begin
      fail("ping 0 not read out");
      return;
    end
    if (ping_0_end_edge != toggle_edge) begin
      fail($sformatf("last record of ping 0 taken at edge %0d, planned for %0d (first at %0d)", ping_0_end_edge,
                     toggle_edge, first_record_edge));
    end

    wait_records(PINGS_PLANNED * BEAMS, reached);
    repeat (QUIET_CYCLES) @(negedge clk);
    check_records(outcome);

    // Nothing is lost, so DROPS counts the dropped records sent
    apb_expect(ADDR_DROPS, 32'(dropped_seen()), 32'h0000_FFFF, "DROPS");
    apb_expect(ADDR_PINGS, 32'(PINGS_PLANNED), 32'h0000_FFFF, "PINGS");
    apb_expect(ADDR_FRAMING, 32'(FRAMING_PLANNED), 32'h0000_FFFF, "FRAMING");
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    string folder;
    int    first;
    int    last;
    int    points;
    int    failed_points;
    byte   outcome;
    string outcomes;
    string failures;

    if (!$value$plusargs("case_dir=%s", folder)) begin
      $fatal(1, "FAIL owed_calib_tb K = %0d: no +case_dir", LAGS);
    end
    if (!$value$plusargs("first=%d", first) || !$value$plusargs("last=%d", last) || last < first) begin
      $fatal(1, "FAIL owed_calib_tb K = %0d: the sweep needs +first and +last, first not above last", LAGS);
    end
    load_case(folder);
    label = "setup";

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

    begin
      logic [31:0] id;
      bit          error;

      apb_access(1'b0, ADDR_ID, 32'h0, id, error);
      if (error || id !== ID_EXPECTED) begin
        $fatal(1, "FAIL owed_calib_tb K = %0d: ID reads %08h, the record flags need %08h (release 1.3)", LAGS,
               id, ID_EXPECTED);
      end
    end

    // The table has no reset value and keeps its contents through a core
    // reset, so it is written and read back once
    for (int beam = 0; beam < BEAMS; beam++) begin
      apb_write(ADDR_CALIB + 12'(4 * beam), table_entries[beam], "CALIB");
    end
    for (int beam = 0; beam < BEAMS; beam++) begin
      apb_expect(ADDR_CALIB + 12'(4 * beam), table_entries[beam], 32'hFFFF_FFFF, $sformatf("CALIB[%0d]", beam));
    end
    if (errors != 0) begin
      $fatal(1, "FAIL owed_calib_tb K = %0d: the CALIB table could not be set, %0d errors", LAGS, errors);
    end

    // Ping A alone, so that the state macro holds no unwritten word when
    // the short pings of the sweep leave beams 1 to 255 as they were
    label = "warm-up";
    begin
      bit reached;

      apb_write(ADDR_CONTROL, CALIB_ON, "CONTROL");
      records    = 0;
      ready_mode = READY_HIGH;
      send_a();
      wait_records(BEAMS, reached);
      repeat (QUIET_CYCLES) @(negedge clk);
      if (records != BEAMS) begin
        fail($sformatf("%0d records taken, expected %0d", records, BEAMS));
      end
      for (int beam = 0; beam < BEAMS && beam < records; beam++) begin
        if (got[beam] !== model_record(1'b1, beam, 0) || got_last[beam] !== (beam == BEAMS - 1)) begin
          fail($sformatf("beam %0d: record %016h, expected %016h", beam, got[beam], model_record(1'b1, beam, 0)));
        end
      end
      if (errors != 0) begin
        $fatal(1, "FAIL owed_calib_tb K = %0d: ping A alone does not give the model's records, %0d errors", LAGS,
               errors);
      end
      core_reset();
    end

    points        = 0;
    failed_points = 0;
    outcomes      = "";
    failures      = "";
    for (offset = first; offset <= last; offset++) begin
      if (points > 0) begin
        core_reset();
      end
      point_start  = $realtime;
      point_errors = 0;
      label        = $sformatf("d = %0d", offset);
      run_point(outcome);
      points++;
      outcomes = {outcomes, string'(outcome)};
      $display("POINT K = %0d d = %0d: A %s, %0d errors", LAGS, offset,
               outcome == "w" ? "whole" : outcome == "o" ? "whole, beam 0 dropped" :
               outcome == "d" ? "dropped" : outcome == "x" ? "partly dropped" : "not read out", point_errors);
      if (point_errors != 0) begin
        failed_points++;
        failures = {failures, $sformatf(" %0d", offset)};
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL owed_calib_tb K = %0d sweep %0d..%0d: %0d of %0d points failed (d =%s), %0d errors",
             LAGS, first, last, failed_points, points, failures, errors);
    end
    $display("PASS owed_calib_tb K = %0d sweep %0d..%0d: %0d points, outcomes of A %s", LAGS, first, last, points,
             outcomes);
    $finish;
  end

  // Watchdog, the table setup and the warm-up counted with the first point
  initial begin
    forever begin
      #100us;
      if ($realtime - point_start > WATCHDOG_US * 1us) begin
        $fatal(1, "FAIL owed_calib_tb K = %0d: watchdog, %s took more than %0d us", LAGS, label, WATCHDOG_US);
      end
    end
  end

endmodule
