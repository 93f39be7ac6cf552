// ======================================================================
// slice_back_tb.sv : unit test of vector, estimate, detect and out
// ======================================================================

module slice_back_tb;
  import bdu_pkg::*;

  // ====================================================================
  // Clock, reset and wiring
  // ====================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #4 clk = !clk;

  // Lag and power streams, marks
  logic                            lag_valid = 1'b0;
  logic [LAG_BITS-1:0]             lag_pos = '0;
  logic [SUM_BITS-1:0]             lag_re = '0;
  logic [SUM_BITS-1:0]             lag_im = '0;
  logic [LOCAL_BITS-1:0]           lag_beam = '0;
  logic [SAMPLE_BITS-1:0]          lag_sample = '0;
  logic                            lag_monitor = 1'b0;
  logic                            pow_valid = 1'b0;
  logic [POWER_BITS-1:0]           pow_pp = '0;
  logic [LAGS-1:0][POWER_BITS-1:0] pow_ps = '0;
  logic                            mark_first = 1'b0;
  logic [SAMPLE_BITS-1:0]          mark_gate_start = '0;
  logic [SAMPLE_BITS-1:0]          mark_gate_end = '0;
  logic [7:0]                      mark_threshold = '0;
  logic                            mark_end = 1'b0;
  logic                            mark_permit = 1'b0;

  // Vector stream
  logic                            vec_valid;
  logic [LAG_BITS-1:0]             vec_pos;
  logic [SUM_BITS:0]               vec_magnitude;
  logic [PHASE_BITS-1:0]           vec_phase;
  logic [LOCAL_BITS-1:0]           vec_beam;
  logic [SAMPLE_BITS-1:0]          vec_sample;

  // Slot estimate
  logic                            est_valid;
  logic [LOCAL_BITS-1:0]           est_beam;
  logic [SAMPLE_BITS-1:0]          est_sample;
  logic [15:0]                     est_delay;
  logic [7:0]                      est_coherence;

  // Walk records
  logic                            rec_valid;
  logic                            rec_ready;
  logic [35:0]                     rec_data;
  logic [LOCAL_BITS-1:0]           rec_beam;

  // Result chain
  logic                            res_out_valid;
  logic                            res_out_ready = 1'b1;
  logic [63:0]                     res_out_data;
  logic                            res_out_kind;
  logic [LOCAL_BITS-1:0]           res_out_beam;
  logic [LAG_BITS-1:0]             res_out_lag;
  logic [1:0]                      res_out_pos;
  logic                            res_in_valid = 1'b0;
  logic                            res_in_ready;
  logic [63:0]                     res_in_data = '0;
  logic                            res_in_kind = 1'b0;
  logic [LOCAL_BITS-1:0]           res_in_beam = '0;
  logic [LAG_BITS-1:0]             res_in_lag = '0;
  logic [1:0]                      res_in_pos = '0;

  slice_vector u_vector (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lag_valid     (lag_valid),
    .lag_pos       (lag_pos),
    .lag_re        (lag_re),
    .lag_im        (lag_im),
    .lag_beam      (lag_beam),
    .lag_sample    (lag_sample),
    .vec_valid     (vec_valid),
    .vec_pos       (vec_pos),
    .vec_magnitude (vec_magnitude),
    .vec_phase     (vec_phase),
    .vec_beam      (vec_beam),
    .vec_sample    (vec_sample)
  );

  slice_estimate u_estimate (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .vec_valid        (vec_valid),
    .vec_pos          (vec_pos),
    .vec_magnitude    (vec_magnitude),
    .vec_coarse_phase (vec_phase[PHASE_BITS-1 -: 6]),
    .vec_beam         (vec_beam),
    .vec_sample       (vec_sample),
    .pow_valid        (pow_valid),
    .pow_pp           (pow_pp),
    .pow_ps           (pow_ps),
    .est_valid        (est_valid),
    .est_beam         (est_beam),
    .est_sample       (est_sample),
    .est_delay        (est_delay),
    .est_coherence    (est_coherence)
  );

  slice_detect u_detect (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .est_valid       (est_valid),
    .est_beam        (est_beam),
    .est_sample      (est_sample),
    .est_delay       (est_delay),
    .est_coherence   (est_coherence),
    .mark_first      (mark_first),
    .mark_gate_start (mark_gate_start),
    .mark_gate_end   (mark_gate_end),
    .mark_threshold  (mark_threshold),
    .mark_end        (mark_end),
    .mark_permit     (mark_permit),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .rec_beam        (rec_beam)
  );

  slice_out u_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lag_valid     (lag_valid),
    .lag_pos       (lag_pos),
    .lag_re        (lag_re),
    .lag_im        (lag_im),
    .lag_beam      (lag_beam),
    .lag_monitor   (lag_monitor),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_beam      (rec_beam),
    .res_out_valid (res_out_valid),
    .res_out_ready (res_out_ready),
    .res_out_data  (res_out_data),
    .res_out_kind  (res_out_kind),
    .res_out_beam  (res_out_beam),
    .res_out_lag   (res_out_lag),
    .res_out_pos   (res_out_pos),
    .res_in_valid  (res_in_valid),
    .res_in_ready  (res_in_ready),
    .res_in_data   (res_in_data),
    .res_in_kind   (res_in_kind),
    .res_in_beam   (res_in_beam),
    .res_in_lag    (res_in_lag),
    .res_in_pos    (res_in_pos)
  );

  // ====================================================================
  // Case files
  // ====================================================================

  string cases = "tests/cases/slice_back/";

  int slot_count;
  int mark_count;
  int control_count;
  int vec_count;
  int est_count;
  int rec_count;
  int finish;

  int          slot_t       [];
  logic [5:0]  slot_beam    [];
  logic [15:0] slot_sample  [];
  logic        slot_monitor [];
  logic [31:0] slot_re      [][LAGS];
  logic [31:0] slot_im      [][LAGS];
  logic [31:0] slot_pp      [];
  logic [31:0] slot_ps      [][LAGS];

  int          mark_cycle     [];
  int          mark_kind      [];
  logic [15:0] mark_start_v   [];
  logic [15:0] mark_end_v     [];
  logic [7:0]  mark_thresh_v  [];

  int                  control_cycle  [];
  int                  control_kind   [];
  int                  control_value  [];
  int                  control_extra  [];
  logic [63:0]         control_data   [];
  logic [5:0]          control_beam   [];
  logic [LAG_BITS-1:0] control_lag    [];
  logic [1:0]          control_pos    [];

  logic [32:0]         vec_exp_magnitude [];
  logic [15:0]         vec_exp_phase     [];
  logic [LAG_BITS-1:0] vec_exp_pos       [];
  logic [5:0]          vec_exp_beam      [];
  logic [15:0]         vec_exp_sample    [];

  logic [5:0]  est_exp_beam      [];
  logic [15:0] est_exp_sample    [];
  logic [15:0] est_exp_delay     [];
  logic [7:0]  est_exp_coherence [];

  logic [5:0]  rec_exp_beam      [];
  logic [63:0] rec_exp_data      [];
  int          rec_exp_after     [];

  function automatic int open_case(string name);
    int fd;
    fd = $fopen({cases, name}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s%s", cases, name);
    end
    return fd;
  endfunction

  task automatic load_cases();
    int fd;
    int got;
    logic [63:0] word;

    fd = open_case("counts.txt");
    got = $fscanf(fd, "%h %h %h %h %h %h %h", slot_count, mark_count, control_count,
                  vec_count, est_count, rec_count, finish);
    if (got != 7) $fatal(1, "counts.txt is malformed");
    $fclose(fd);

    slot_t = new[slot_count];
    slot_beam = new[slot_count];
    slot_sample = new[slot_count];
    slot_monitor = new[slot_count];
    slot_re = new[slot_count];
    slot_im = new[slot_count];
    slot_pp = new[slot_count];
    slot_ps = new[slot_count];
    fd = open_case("slots.txt");
    for (int i = 0; i < slot_count; i++) begin
      got = $fscanf(fd, "%h %h %h %h", slot_t[i], slot_beam[i], slot_sample[i], slot_monitor[i]);
      for (int c = 0; c < LAGS; c++) begin
        got += $fscanf(fd, "%h %h", slot_re[i][c], slot_im[i][c]);
      end
      got += $fscanf(fd, "%h", slot_pp[i]);
      for (int c = 0; c < LAGS; c++) begin
        got += $fscanf(fd, "%h", slot_ps[i][c]);
      end
      if (got != 4 + 3 * LAGS + 1) $fatal(1, "slots.txt line %0d is malformed", i + 1);
    end
    $fclose(fd);

    mark_cycle = new[mark_count];
    mark_kind = new[mark_count];
    mark_start_v = new[mark_count];
    mark_end_v = new[mark_count];
    mark_thresh_v = new[mark_count];
    fd = open_case("marks.txt");
    for (int i = 0; i < mark_count; i++) begin
      got = $fscanf(fd, "%h %h %h %h %h", mark_cycle[i], mark_kind[i], mark_start_v[i],
                    mark_end_v[i], mark_thresh_v[i]);
      if (got != 5) $fatal(1, "marks.txt line %0d is malformed", i + 1);
    end
    $fclose(fd);

    control_cycle = new[control_count];
    control_kind = new[control_count];
    control_value = new[control_count];
    control_extra = new[control_count];
    control_data = new[control_count];
    control_beam = new[control_count];
    control_lag = new[control_count];
    control_pos = new[control_count];
    fd = open_case("control.txt");
    for (int i = 0; i < control_count; i++) begin
      got = $fscanf(fd, "%h %h %h %h %h %h %h %h", control_cycle[i], control_kind[i],
                    control_value[i], control_extra[i], word, control_beam[i],
                    control_lag[i], control_pos[i]);
      control_data[i] = word;
      if (got != 8) $fatal(1, "control.txt line %0d is malformed", i + 1);
    end
    $fclose(fd);

    vec_exp_magnitude = new[vec_count];
    vec_exp_phase = new[vec_count];
    vec_exp_pos = new[vec_count];
    vec_exp_beam = new[vec_count];
    vec_exp_sample = new[vec_count];
    fd = open_case("vec_expected.txt");
    for (int i = 0; i < vec_count; i++) begin
      got = $fscanf(fd, "%h %h %h %h %h", vec_exp_magnitude[i], vec_exp_phase[i],
                    vec_exp_pos[i], vec_exp_beam[i], vec_exp_sample[i]);
      if (got != 5) $fatal(1, "vec_expected.txt line %0d is malformed", i + 1);
    end
    $fclose(fd);

    est_exp_beam = new[est_count];
    est_exp_sample = new[est_count];
    est_exp_delay = new[est_count];
    est_exp_coherence = new[est_count];
    fd = open_case("est_expected.txt");
    for (int i = 0; i < est_count; i++) begin
      got = $fscanf(fd, "%h %h %h %h", est_exp_beam[i], est_exp_sample[i], est_exp_delay[i],
                    est_exp_coherence[i]);
      if (got != 4) $fatal(1, "est_expected.txt line %0d is malformed", i + 1);
    end
    $fclose(fd);

    rec_exp_beam = new[rec_count];
    rec_exp_data = new[rec_count];
    rec_exp_after = new[rec_count];
    fd = open_case("rec_expected.txt");
    for (int i = 0; i < rec_count; i++) begin
      got = $fscanf(fd, "%h %h %h", rec_exp_beam[i], word, rec_exp_after[i]);
      rec_exp_data[i] = word;
      if (got != 3) $fatal(1, "rec_expected.txt line %0d is malformed", i + 1);
    end
    $fclose(fd);
  endtask

  // ====================================================================
  // Checks
  // ====================================================================

  typedef struct {
    int                  cycle;
    logic [63:0]         data;
    logic [5:0]          beam;
    logic [LAG_BITS-1:0] lag;
    logic [1:0]          pos;
  } chain_record_t;

  int errors;
  int cycle;
  int vec_index;
  int est_index;
  int rec_index;
  int east_taken;
  int monitor_seen;
  int dropped_seen;

  chain_record_t monitor_expected [$];
  chain_record_t east_offered     [$];
  chain_record_t east_expected    [$];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  task automatic check_vector();
    if (!vec_valid) return;
    if (vec_index >= vec_count) begin
      fail("vector output beyond the expected lags");
      return;
    end
    if (vec_magnitude !== vec_exp_magnitude[vec_index] || vec_phase !== vec_exp_phase[vec_index]
        || vec_pos !== vec_exp_pos[vec_index] || vec_beam !== vec_exp_beam[vec_index]
        || vec_sample !== vec_exp_sample[vec_index]) begin
      fail($sformatf("lag %0d: vector %h %h pos %0d beam %0d sample %0d, expected %h %h pos %0d beam %0d sample %0d",
                     vec_index, vec_magnitude, vec_phase, vec_pos, vec_beam, vec_sample,
                     vec_exp_magnitude[vec_index], vec_exp_phase[vec_index], vec_exp_pos[vec_index],
                     vec_exp_beam[vec_index], vec_exp_sample[vec_index]));
    end
    vec_index++;
  endtask

  task automatic check_estimate();
    if (!est_valid) return;
    if (est_index >= est_count) begin
      fail("estimate beyond the expected slots");
      return;
    end
    if (est_beam !== est_exp_beam[est_index] || est_sample !== est_exp_sample[est_index]
        || est_delay !== est_exp_delay[est_index] || est_coherence !== est_exp_coherence[est_index]) begin
      fail($sformatf("slot %0d: beam %0d sample %0d D %h q %0d, expected beam %0d sample %0d D %h q %0d",
                     est_index, est_beam, est_sample, est_delay, est_coherence,
                     est_exp_beam[est_index], est_exp_sample[est_index], est_exp_delay[est_index],
                     est_exp_coherence[est_index]));
    end
    est_index++;
  endtask

  // Monitor records at their exact cycle
  task automatic check_monitor();
    if (res_out_valid && res_out_kind) begin
      if (monitor_expected.size() == 0 || monitor_expected[0].cycle != cycle) begin
        fail("unexpected monitor record");
      end else begin
        if (res_out_data !== monitor_expected[0].data || res_out_beam !== monitor_expected[0].beam
            || res_out_lag !== monitor_expected[0].lag || res_out_pos !== monitor_expected[0].pos) begin
          fail($sformatf("monitor record %h beam %0d lag %0d pos %0d, expected %h beam %0d lag %0d pos %0d",
                         res_out_data, res_out_beam, res_out_lag, res_out_pos,
                         monitor_expected[0].data, monitor_expected[0].beam,
                         monitor_expected[0].lag, monitor_expected[0].pos));
        end
        monitor_seen++;
        void'(monitor_expected.pop_front());
      end
    end
    if (monitor_expected.size() != 0 && monitor_expected[0].cycle <= cycle) begin
      fail($sformatf("monitor record due in cycle %0d is missing", monitor_expected[0].cycle));
      void'(monitor_expected.pop_front());
    end
  endtask

  // Detection record taken by the west side in this cycle
  task automatic check_detection();
    if (!(res_out_valid && !res_out_kind && res_out_ready)) return;
    if (res_out_data[27:0] !== '0) begin
      fail("detection record bits 27:0 not zero");
    end
    if (res_out_pos == 2'd0) begin
      if (rec_index >= rec_count) begin
        fail("own record beyond the expected ones");
        return;
      end
      if (res_out_beam !== rec_exp_beam[rec_index] || res_out_data !== rec_exp_data[rec_index]) begin
        fail($sformatf("own record %0d: beam %0d data %h, expected beam %0d data %h",
                       rec_index, res_out_beam, res_out_data, rec_exp_beam[rec_index],
                       rec_exp_data[rec_index]));
      end
      if (cycle < rec_exp_after[rec_index]) begin
        fail($sformatf("own record %0d left before the permit of cycle %0d", rec_index,
                       rec_exp_after[rec_index]));
      end
      if (res_out_data[30]) begin
        dropped_seen++;
      end
      rec_index++;
    end else begin
      if (east_expected.size() == 0) begin
        fail("east record that was never sent");
        return;
      end
      if (res_out_data !== east_expected[0].data || res_out_beam !== east_expected[0].beam
          || res_out_pos !== east_expected[0].pos) begin
        fail($sformatf("east record %h beam %0d pos %0d, expected %h beam %0d pos %0d",
                       res_out_data, res_out_beam, res_out_pos, east_expected[0].data,
                       east_expected[0].beam, east_expected[0].pos));
      end
      void'(east_expected.pop_front());
    end
  endtask

  // ====================================================================
  // Stimulus
  // ====================================================================

  int slot_index;
  int mark_index;
  int control_index;

  task automatic drive_cycle();
    chain_record_t entry;
    logic          east_monitor_now;

    // Chain control and east records
    east_monitor_now = 1'b0;
    while (control_index < control_count && control_cycle[control_index] == cycle) begin
      case (control_kind[control_index])
        0: res_out_ready = control_value[control_index][0];
        1: begin
          if (rec_index < control_extra[control_index]) begin
            fail($sformatf("permit changes with %0d of %0d records taken", rec_index,
                           control_extra[control_index]));
          end
          mark_permit = control_value[control_index][0];
        end
        2: begin
          entry.cycle = cycle;
          entry.data = control_data[control_index];
          entry.beam = control_beam[control_index];
          entry.lag = '0;
          entry.pos = control_pos[control_index];
          east_offered.push_back(entry);
        end
        default: begin
          east_monitor_now = 1'b1;
          res_in_data = control_data[control_index];
          res_in_beam = control_beam[control_index];
          res_in_lag = control_lag[control_index];
          res_in_pos = control_pos[control_index];
          entry.cycle = cycle + 1;
          entry.data = control_data[control_index];
          entry.beam = control_beam[control_index];
          entry.lag = control_lag[control_index];
          entry.pos = control_pos[control_index] + 2'd1;
          monitor_expected.push_back(entry);
        end
      endcase
      control_index++;
    end

    // East side: a monitor record goes out at once, detection records wait for ready
    if (east_monitor_now) begin
      res_in_valid = 1'b1;
      res_in_kind = 1'b1;
    end else if (east_offered.size() != 0) begin
      res_in_valid = 1'b1;
      res_in_kind = 1'b0;
      res_in_data = east_offered[0].data;
      res_in_beam = east_offered[0].beam;
      res_in_lag = '0;
      res_in_pos = east_offered[0].pos;
      if (res_in_ready) begin
        entry = east_offered.pop_front();
        entry.pos = entry.pos + 2'd1;
        east_expected.push_back(entry);
        east_taken++;
      end
    end else begin
      res_in_valid = 1'b0;
      res_in_kind = 1'b0;
    end

    // Marks
    mark_first = 1'b0;
    mark_end = 1'b0;
    while (mark_index < mark_count && mark_cycle[mark_index] == cycle) begin
      if (mark_kind[mark_index] == 1) begin
        mark_first = 1'b1;
        mark_gate_start = mark_start_v[mark_index];
        mark_gate_end = mark_end_v[mark_index];
        mark_threshold = mark_thresh_v[mark_index];
      end else begin
        mark_end = 1'b1;
      end
      mark_index++;
    end

    // Lag and power streams
    while (slot_index < slot_count && slot_t[slot_index] + LAGS <= cycle) begin
      slot_index++;
    end
    lag_valid = 1'b0;
    lag_monitor = 1'b0;
    pow_valid = 1'b0;
    if (slot_index < slot_count && slot_t[slot_index] <= cycle) begin
      int position;
      position = cycle - slot_t[slot_index];
      lag_valid = 1'b1;
      lag_pos = LAG_BITS'(position);
      lag_re = slot_re[slot_index][position];
      lag_im = slot_im[slot_index][position];
      lag_beam = slot_beam[slot_index];
      lag_sample = slot_sample[slot_index];
      lag_monitor = slot_monitor[slot_index];
      if (position == LAGS - 1) begin
        pow_valid = 1'b1;
        pow_pp = slot_pp[slot_index];
        for (int c = 0; c < LAGS; c++) begin
          pow_ps[c] = slot_ps[slot_index][c];
        end
      end
      if (lag_monitor) begin
        entry.cycle = cycle + 1;
        entry.data = {lag_re, lag_im};
        entry.beam = lag_beam;
        entry.lag = lag_pos;
        entry.pos = 2'd0;
        monitor_expected.push_back(entry);
      end
    end
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    string folder;

    if ($value$plusargs("cases=%s", folder)) begin
      cases = folder;
    end
    load_cases();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle <= finish; cycle++) begin
      @(negedge clk);
      check_vector();
      check_estimate();
      check_monitor();
      drive_cycle();
      check_detection();
    end

    if (vec_index != vec_count) fail($sformatf("%0d of %0d lags seen", vec_index, vec_count));
    if (est_index != est_count) fail($sformatf("%0d of %0d estimates seen", est_index, est_count));
    if (rec_index != rec_count) fail($sformatf("%0d of %0d own records seen", rec_index, rec_count));
    if (east_offered.size() != 0 || east_expected.size() != 0) fail("east records left over");
    if (monitor_expected.size() != 0) fail("monitor records left over");

    $display("lags %0d, estimates %0d, own records %0d (%0d dropped), east records %0d, monitor records %0d",
             vec_index, est_index, rec_index, dropped_seen, east_taken, monitor_seen);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
