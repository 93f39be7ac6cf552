// ======================================================================
// ping_gap_tb.sv : end-of-ping walk against the next ping
// ======================================================================

module ping_gap_tb;
  import bdu_pkg::*;

  // ====================================================================
  // Limits and addresses
  // ====================================================================

  localparam int          MAX_PAIRS      = 1 << 14;
  localparam int          MAX_RECORDS    = 1 << 10;
  localparam int          ERROR_LIMIT    = 20;
  localparam int          APB_WAIT_LIMIT = 2000;
  localparam int          READY_TRIES    = 64;
  localparam int          STALL_LIMIT    = 16;
  localparam int          QUIET_CYCLES   = 400;
  localparam int          RECORD_WAIT    = 4000;
  localparam int          WATCHDOG_US    = 2000;
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_FRAMING   = 12'h014;
  localparam logic [11:0] ADDR_DROPS     = 12'h018;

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
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic              bf_valid = 1'b0;
  logic              bf_ready;
  logic [63:0]       bf_data = '0;
  logic              bf_first = 1'b0;
  logic              bf_last = 1'b0;
  logic              det_valid;
  logic              det_ready = 1'b1;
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
    .apb_pwdata  (32'h0),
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
  logic [63:0] expected [MAX_RECORDS];
  logic [31:0] counts   [4];

  int case_lags;
  int pair_count;
  int ping_pairs;
  int record_count;
  int gap;
  int interval;

  task automatic load_case(input string folder);
    $readmemh({folder, "/count.hex"}, counts);
    if ($isunknown(counts[3])) begin
      $fatal(1, "FAIL ping_gap_tb: no case in %s", folder);
    end
    case_lags    = counts[0];
    pair_count   = counts[1];
    ping_pairs   = counts[2];
    record_count = counts[3];
    if (pair_count > MAX_PAIRS || record_count > MAX_RECORDS) begin
      $fatal(1, "FAIL ping_gap_tb: case of %0d pairs and %0d records is too large", pair_count,
             record_count);
    end
    if (ping_pairs == 0 || ping_pairs >= pair_count) begin
      $fatal(1, "FAIL ping_gap_tb: count.hex gives no second ping");
    end
    $readmemh({folder, "/pairs.hex"}, pairs, 0, pair_count - 1);
    $readmemh({folder, "/det.hex"}, expected, 0, record_count - 1);
    if ($isunknown(pairs[pair_count - 1]) || $isunknown(expected[record_count - 1])) begin
      $fatal(1, "FAIL ping_gap_tb: %s holds fewer pairs or records than count.hex", folder);
    end
  endtask

  // ====================================================================
  // Checks
  // ====================================================================

  int errors;
  int edge_count;
  int accepted;
  int accept_edge;
  int records;
  int dropped;
  int last_pair_edge;
  int first_record_edge;
  string first_outcome = "not at all";

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR edge %0d: %s", edge_count, text);
    end
  endfunction

  // A dropped record keeps its beam and ping and carries no payload
  function automatic logic [63:0] dropped_record(input int beam, input int ping);
    return (64'(beam) << 24) | (64'(ping) << 8) | 64'h2;
  endfunction

  function automatic void take_record(input logic [63:0] data, input logic kind, input logic last);
    int ping;
    int beam;

    if (records >= record_count) begin
      fail($sformatf("record %016h beyond the %0d expected", data, record_count));
      return;
    end
    ping = records / BEAMS;
    beam = records % BEAMS;
    records++;

    if (kind !== 1'b0) begin
      fail($sformatf("ping %0d beam %0d: monitor record with the monitor off", ping, beam));
    end
    if (last !== (beam == BEAMS - 1)) begin
      fail($sformatf("ping %0d beam %0d: det_last is %b", ping, beam, last));
    end

    // The first ping's walk can lose a beam to the next ping, which the
    // specification allows as a dropped record; the last ping has no
    // successor and must match the model exactly.
    if (data === expected[records - 1]) begin
      if (ping == 0 && beam == 0) begin
        first_outcome = "with its detection";
      end
    end else if (ping == 0 && data === dropped_record(beam, ping)) begin
      dropped++;
      if (beam == 0) begin
        first_outcome = "as dropped";
      end
    end else if (ping == 0) begin
      if (beam == 0) begin
        first_outcome = "with a wrong record";
      end
      fail($sformatf("ping 0 beam %0d: record %016h, expected %016h or dropped %016h", beam, data,
                     expected[records - 1], dropped_record(beam, ping)));
    end else begin
      fail($sformatf("ping %0d beam %0d: record %016h, expected %016h", ping, beam, data,
                     expected[records - 1]));
    end
  endfunction

  // Both streams are sampled at the rising clk edge
  always @(posedge clk) begin
    edge_count++;
    if (bf_valid === 1'b1 && bf_ready === 1'b1) begin
      accepted++;
      accept_edge = edge_count;
    end
    if (det_valid === 1'b1 && det_ready === 1'b1) begin
      if (records == 0) begin
        first_record_edge = edge_count;
      end
      take_record(det_data, det_kind, det_last);
    end
  end

  // ====================================================================
  // APB
  // ====================================================================

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;

    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;

    waits = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits >= APB_WAIT_LIMIT) begin
        $fatal(1, "FAIL ping_gap_tb: APB read of %03h has no apb_pready", address);
      end
      @(negedge pclk);
    end
    data  = apb_prdata;
    error = apb_pslverr !== 1'b0;

    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    bit          error;

    apb_read(address, data, error);
    if (error) begin
      fail($sformatf("%s read ended with apb_pslverr", name));
    end else if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
    end
  endtask

  // Repeated until the core answers, which is after the configuration
  // has been staged
  task automatic wait_core_ready();
    logic [31:0] data;
    bit          error;

    for (int tries = 0; tries < READY_TRIES; tries++) begin
      apb_read(ADDR_DROPS, data, error);
      if (!error) begin
        return;
      end
    end
    $fatal(1, "FAIL ping_gap_tb: the core does not answer after its reset");
  endtask

  // ====================================================================
  // Source
  // ====================================================================

  // Each pair is offered from the falling edge before its planned
  // acceptance edge: 2 edges after the previous one, and the gap after
  // the last pair of the first ping.
  task automatic send_pairs(input int first_edge);
    int planned;

    planned = first_edge;
    for (int index = 0; index < pair_count; index++) begin
      while (edge_count + 1 < planned) begin
        @(negedge clk);
      end
      bf_valid = 1'b1;
      {bf_last, bf_first, bf_data} = pairs[index][65:0];

      for (int wait_cycles = 0; accepted == index; wait_cycles++) begin
        if (wait_cycles > STALL_LIMIT) begin
          $fatal(1, "FAIL ping_gap_tb: pair %0d not accepted within %0d cycles", index, STALL_LIMIT);
        end
        @(negedge clk);
      end
      bf_valid = 1'b0;

      if (accept_edge != planned) begin
        fail($sformatf("pair %0d accepted at edge %0d, planned for %0d", index, accept_edge, planned));
      end
      if (index == ping_pairs - 1) begin
        last_pair_edge = accept_edge;
        $display("NOTE last pair of ping 0 at edge %0d, first pair of ping 1 planned for edge %0d",
                 accept_edge, accept_edge + gap);
      end
      if (index == ping_pairs - 1) begin
        planned = accept_edge + gap;
      end else if (index >= ping_pairs) begin
        planned = accept_edge + interval;
      end else begin
        planned = accept_edge + 2;
      end
    end
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    string folder;
    int    idle;
    int    start_delay;

    if (!$value$plusargs("case_dir=%s", folder)) begin
      $fatal(1, "FAIL ping_gap_tb: no +case_dir");
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 2;
    end
    if (!$value$plusargs("start_delay=%d", start_delay)) begin
      start_delay = 0;
    end
    if (!$value$plusargs("interval=%d", interval)) begin
      interval = 2;
    end
    load_case(folder);
    if (case_lags != LAGS) begin
      $fatal(1, "FAIL ping_gap_tb: case for K = %0d, RTL built with K = %0d", case_lags, LAGS);
    end
    if (gap < 2 || interval < 2) begin
      $fatal(1, "FAIL ping_gap_tb: a gap of %0d or an interval of %0d cycles is below one pair every 2 cycles",
             gap, interval);
    end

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
    apb_expect(ADDR_ID, 32'(LAGS), 32'h0000_00FF, "ID");

    // Two pings, the second right behind the first
    repeat (4 + start_delay) @(negedge clk);
    send_pairs(edge_count + 2);

    // Records of both pings, then no more
    idle = 0;
    while (records < record_count && idle < RECORD_WAIT) begin
      @(negedge clk);
      idle = (det_valid === 1'b1) ? 0 : idle + 1;
    end
    repeat (QUIET_CYCLES) @(negedge clk);
    if (records != record_count) begin
      fail($sformatf("%0d of %0d records seen", records, record_count));
    end

    apb_expect(ADDR_DROPS, 32'(dropped), 32'hFFFF_FFFF, "DROPS");
    apb_expect(ADDR_FRAMING, 32'h0, 32'h0000_FFFF, "FRAMING");

    $display("NOTE ping 0 beam 0 sent %s", first_outcome);
    $display("NOTE first record of ping 0 taken %0d cycles after its last pair",
             first_record_edge - last_pair_edge);
    if (errors != 0) begin
      $fatal(1, "FAIL ping_gap_tb K = %0d gap %0d: %0d errors", LAGS, gap, errors);
    end
    $display("PASS ping_gap_tb K = %0d gap %0d: %0d records, %0d dropped", LAGS, gap, records, dropped);
    $finish;
  end

  initial begin
    #(WATCHDOG_US * 1us);
    $fatal(1, "FAIL ping_gap_tb: watchdog after %0d us", WATCHDOG_US);
  end

endmodule
