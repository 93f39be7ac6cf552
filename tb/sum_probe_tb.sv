// ======================================================================
// sum_probe_tb.sv : pair latency measured at slice 3's sum banks
// ======================================================================

`timescale 1ns / 1ps

module sum_probe_tb;

  import bdu_pkg::*;
  import bdu_tb_pkg::*;

  // ====================================================================
  // Block ports
  // ====================================================================
  logic              clk;
  logic              rst_n;
  logic              pclk;
  logic              presetn;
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
  logic [63:0]       det_data;
  logic              det_kind;
  logic              det_last;

  bdu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ({CHAINS{1'b0}}),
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
    .det_ready   (1'b1),
    .det_data    (det_data),
    .det_kind    (det_kind),
    .det_last    (det_last)
  );

  // ====================================================================
  // Probed beam and its last lag sum write
  // ====================================================================
  // Beam 3 is local beam 0 of slice 3. The lag of position K-1 is held in
  // bank (K-1) mod 2 at address {local beam, (K-1) div 2}.
  localparam int         PROBE_BEAM = 3;
  localparam logic [7:0] LAST_ADDR  = {6'(PROBE_BEAM / SLICES), 2'((LAGS - 1) / 2)};

  wire       bank0_write = dut.u_slice3.u_sums.u_bank0.enable && dut.u_slice3.u_sums.u_bank0.write;
  wire       bank1_write = dut.u_slice3.u_sums.u_bank1.enable && dut.u_slice3.u_sums.u_bank1.write;
  wire [7:0] bank0_addr  = 8'(dut.u_slice3.u_sums.u_bank0.addr);
  wire [7:0] bank1_addr  = 8'(dut.u_slice3.u_sums.u_bank1.addr);

  // ====================================================================
  // Settings, case and results
  // ====================================================================
  localparam int  APB_WAIT_LIMIT    = 2000;
  localparam int  QUEUE_DEPTH       = 64;
  localparam real WATCHDOG_LIMIT_NS = 20.0e6;

  real         clk_period_ns;
  string       case_dir;
  int          errors;
  int          edge_count;
  int          release_edge;

  logic [65:0] pairs       [MAX_PAIRS];
  logic [31:0] pair_info   [MAX_PAIRS];
  logic [31:0] config_main [CONFIG_WORDS];
  logic [31:0] counts      [4];
  int          pair_total;
  int          probe_pairs;

  int          source_index;
  int          source_next_edge;
  bit          source_run;
  bit          offer_taken;

  int          accept_queue [QUEUE_DEPTH];
  int          queue_head;
  int          queue_tail;
  int          slot_writes;
  int          slots_measured;
  int          latency_max;

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("BENCH ERROR at %0t edge %0d: %s", $time, edge_count, message);
  endfunction

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // ====================================================================
  // Source, one pair every 2 cycles from an even edge
  // ====================================================================
  always @(negedge clk) begin : source_block
    if (offer_taken) begin
      if (fate_used(pair_info[source_index]) && fate_beam(pair_info[source_index]) == PROBE_BEAM) begin
        accept_queue[queue_tail % QUEUE_DEPTH] = edge_count;
        queue_tail = queue_tail + 1;
      end
      source_index     = source_index + 1;
      source_next_edge = edge_count + 2;
    end

    bf_valid = 1'b0;
    if (source_run && source_index < pair_total && edge_count + 1 >= source_next_edge &&
        (source_index > 0 || ((edge_count + 1 - release_edge) % 2) == 0))
      bf_valid = 1'b1;
    bf_data     = bf_valid ? pairs[source_index][63:0] : '0;
    bf_first    = bf_valid && pairs[source_index][64];
    bf_last     = bf_valid && pairs[source_index][65];
    offer_taken = bf_valid && (bf_ready === 1'b1);
  end

  // ====================================================================
  // Sum bank writes of the probed beam
  // ====================================================================
  always @(negedge clk) begin : probe_block
    int latency;
    if (rst_n === 1'b1) begin
      if (bank0_write === 1'b1 && bank0_addr[7:2] == LAST_ADDR[7:2])
        slot_writes = slot_writes + 1;
      if (bank1_write === 1'b1 && bank1_addr[7:2] == LAST_ADDR[7:2])
        slot_writes = slot_writes + 1;

      // The write takes place at the coming edge
      if ((LAGS % 2 == 0 ? bank1_write : bank0_write) === 1'b1 &&
          (LAGS % 2 == 0 ? bank1_addr : bank0_addr) == LAST_ADDR) begin
        if (queue_head == queue_tail) begin
          fail("last lag sum write of beam 3 with no pair of beam 3 waiting");
        end else begin
          latency    = edge_count + 1 - accept_queue[queue_head % QUEUE_DEPTH];
          queue_head = queue_head + 1;
          if (latency > latency_max)
            latency_max = latency;
          if (slot_writes != LAGS)
            fail($sformatf("%0d sum writes of beam 3 in one slot", slot_writes));
          slot_writes    = 0;
          slots_measured = slots_measured + 1;
        end
      end
    end
  end

  // ====================================================================
  // APB master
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
    waits       = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits = waits + 1;
      if (waits >= APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = (apb_pslverr !== 1'b0);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    apb_access(1, address, data, rdata, error);
    if (error)
      fail($sformatf("APB write of %03h ended with apb_pslverr", address));
  endtask

  task automatic wait_core_ready();
    logic [31:0] rdata;
    bit          error;
    for (int tries = 0; tries < 64; tries++) begin
      apb_access(0, ADDR_FRAMING, 32'h0, rdata, error);
      if (!error)
        return;
    end
    fail("core registers still answer with apb_pslverr");
  endtask

  // ====================================================================
  // Case
  // ====================================================================
  task automatic load_case(output bit ok);
    string      folder;
    framer_t    framer;
    pair_fate_t fate;
    ok        = 0;
    folder    = {case_dir, "/workload"};
    counts[0] = WORD_MARK;
    $readmemh({folder, "/count.hex"}, counts);
    pair_total = int'(counts[0]);
    if (counts[0] === WORD_MARK || pair_total < 1 || pair_total >= MAX_PAIRS) begin
      fail({"case file ", folder, "/count.hex is missing or out of range"});
      return;
    end
    config_main[CONFIG_WORDS - 1] = WORD_MARK;
    pairs[pair_total - 1]         = PAIR_MARK;
    $readmemh({folder, "/pairs.hex"}, pairs);
    $readmemh({folder, "/config.hex"}, config_main);
    if (config_main[CONFIG_WORDS - 1] === WORD_MARK || pairs[pair_total - 1] === PAIR_MARK) begin
      fail({"case files ", folder, "/pairs.hex or config.hex are missing or short"});
      return;
    end

    framer_clear(framer);
    probe_pairs = 0;
    for (int index = 0; index < pair_total; index++) begin
      fate             = framer_step(framer, pairs[index][64], pairs[index][65]);
      pair_info[index] = fate_word(fate);
      if (fate.used && fate.beam == PROBE_BEAM)
        probe_pairs = probe_pairs + 1;
    end
    ok = 1;
  endtask

  // ====================================================================
  // Main
  // ====================================================================
  initial begin : main
    bit ok;

    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.0;
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    errors           = 0;
    edge_count       = 0;
    release_edge     = 0;
    source_index     = 0;
    source_next_edge = 0;
    source_run       = 0;
    offer_taken      = 0;
    queue_head       = 0;
    queue_tail       = 0;
    slot_writes      = 0;
    slots_measured   = 0;
    latency_max      = -1;
    apb_psel         = 1'b0;
    apb_penable      = 1'b0;
    apb_pwrite       = 1'b0;
    apb_paddr        = '0;
    apb_pwdata       = '0;
    bf_valid         = 1'b0;
    bf_data          = '0;
    bf_first         = 1'b0;
    bf_last          = 1'b0;
    rst_n            = 1'b1;
    presetn          = 1'b1;

    fork
      begin
        clk = 1'b0;
        forever begin
          #(clk_period_ns / 2.0);
          clk = ~clk;
        end
      end
      begin
        pclk = 1'b0;
        #3.35;
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD_NS / 2.0);
          pclk = 1'b0;
          #(PCLK_PERIOD_NS / 2.0);
        end
      end
      begin
        #(WATCHDOG_LIMIT_NS);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Resets, configuration, then the stream
    #2;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #200;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(negedge clk);
    #2;
    rst_n        = 1'b1;
    release_edge = edge_count;
    wait_core_ready();

    load_case(ok);
    if (ok) begin
      apb_write(ADDR_CONTROL, config_main[0]);
      apb_write(ADDR_GATE, config_main[1]);
      apb_write(ADDR_THRESHOLD, config_main[2]);
      for (int beam = 0; beam < BEAMS; beam++)
        apb_write(ADDR_CALIB + 12'(4 * beam), config_main[3 + beam]);
      @(negedge clk);
      source_run = 1;
      wait (source_index >= pair_total);
      repeat (200) @(negedge clk);
    end

    if (slots_measured != probe_pairs)
      fail($sformatf("%0d pairs of beam 3 accepted, %0d last lag sum writes seen", probe_pairs, slots_measured));
    if (slots_measured > 0)
      $display("FIGURE probe_latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_BOUND)
      fail($sformatf("%0d edges from acceptance to the last lag sum write", latency_max));
    $display("SUMMARY probe: %0d slots of beam 3, errors=%0d", slots_measured, errors);
    if (errors == 0 && slots_measured > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
