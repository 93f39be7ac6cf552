--- a/tb/bdu_tb_pkg.sv
+++ b/tb/bdu_tb_pkg.sv
@@ -83,6 +83,7 @@
     case (name)
       "config": extras.config_next = 1;
       "gate":   extras.config_next = 1;
+      "clamp":  extras.config_next = 1;
       "calib":  extras.calib_next  = 1;
       default:  ;
     endcase
@@ -205,6 +206,8 @@
   // ====================================================================
   // Detection record fields, interface specification, section 2
   // ====================================================================
+  localparam int RANGE_LIMIT = (1 << 24) - 1;
+
   function automatic int record_beam(input logic [63:0] record);
     return int'(record[31:24]);
   endfunction
@@ -217,6 +220,18 @@
     return record[1];
   endfunction
 
+  function automatic bit record_found(input logic [63:0] record);
+    return record[0];
+  endfunction
+
+  function automatic bit record_clamped(input logic [63:0] record);
+    return record[3];
+  endfunction
+
+  function automatic int record_range(input logic [63:0] record);
+    return int'(record[63:40]);
+  endfunction
+
   function automatic logic [63:0] dropped_record(input int beam, input int ping);
     return {24'h0, 8'h0, 8'(beam), 16'(ping), 8'h02};
   endfunction
--- a/tb/bdu_tb.sv
+++ b/tb/bdu_tb.sv
@@ -571,6 +571,12 @@
       return;
     end
 
+    // A clamped range needs a crossing and calibration on for the ping
+    if (record_clamped(data) && !(record_found(data) && ping_control(ping)[1] === 1'b1 &&
+                                  (record_range(data) == 0 || record_range(data) == RANGE_LIMIT)))
+      fail($sformatf("ping %0d beam %0d: clamp flag on record %016h, CONTROL %08h", ping, beam, data,
+                     ping_control(ping)));
+
     // Payload of a ping shorter than 16 samples is not specified
     if (ping_samples[ping] < MIN_PING_SAMPLES) begin
       if (data[1] === 1'b1) begin
@@ -1626,6 +1632,131 @@
     for (int beam = 0; beam < BEAMS; beam++)
       apb_expect(ADDR_CALIB + 12'(4 * beam), calib_next[beam], "CALIB after the readout");
     check_counters();
+
+    if (case_choice.len() == 0)
+      play_clamp_case("clamp", 1);
+  endtask
+
+  // The case must hold every kind of record that the clamp run checks. Its
+  // ping 1 repeats the echoes of ping 0, so ping 0's range with calibration
+  // off is pos, and ping 1's flag follows from pos + offset.
+  function automatic bit clamp_case_usable();
+    int          below;
+    int          at_zero;
+    int          flagged;
+    int          unfound;
+    int          total;
+    logic [63:0] plain;
+    logic [63:0] calibrated;
+    logic [23:0] offset;
+
+    if (ping_total < 5 || config_main[0][1] !== 1'b0 || config_next[0][1] !== 1'b1) begin
+      fail($sformatf("case %s: %0d pings, CONTROL %08h then %08h; calibration off then on over 5 pings expected",
+                     case_name, ping_total, config_main[0], config_next[0]));
+      return 0;
+    end
+    below   = 0;
+    at_zero = 0;
+    flagged = 0;
+    unfound = 0;
+    for (int beam = 0; beam < BEAMS; beam++) begin
+      plain      = det_expect[beam];
+      calibrated = det_expect[BEAMS + beam];
+      offset     = config_main[3 + beam][23:0];
+      total      = record_range(plain) + int'(signed'(offset));
+      if (record_found(plain) !== record_found(calibrated) || record_clamped(plain)) begin
+        fail($sformatf("case %s: beam %0d differs between pings 0 and 1: %016h, %016h",
+                       case_name, beam, plain, calibrated));
+        return 0;
+      end
+      if (!record_found(plain)) begin
+        if (total < 0)
+          unfound = unfound + 1;
+        continue;
+      end
+      if (record_clamped(calibrated) != (total < 0 || total > RANGE_LIMIT)) begin
+        fail($sformatf("case %s: beam %0d has pos + offset %0d and record %016h", case_name, beam, total,
+                       calibrated));
+        return 0;
+      end
+      if (total == -1)
+        below = below + 1;
+      if (total == 0)
+        at_zero = at_zero + 1;
+      if (record_clamped(calibrated))
+        flagged = flagged + 1;
+    end
+    $display("NOTE calib: case %s has %0d clamped records in ping 1, %0d at pos + offset -1, %0d at 0, %0d without a crossing below 0",
+             case_name, flagged, below, at_zero, unfound);
+    if (below == 0 || at_zero == 0 || flagged == 0 || unfound == 0) begin
+      fail({"case ", case_name, " lacks a clamp boundary or a record without a crossing"});
+      return 0;
+    end
+    return 1;
+  endfunction
+
+  // Clamp flag at the top: ping 0 with calibration off, ping 1 with the same
+  // echoes and calibration on, set while ping 0 is open. From ping 2 on
+  // det_ready is held low until the last pair, so that later pings are owed
+  // and sent dropped, on beams whose offsets would clamp.
+  // The high clamp is not reached here. pos is at most 256 * samples - 1 and
+  // the offset at most 2^23 - 1, so pos + offset reaches 2^24 - 1 only with a
+  // crossing after sample 32,768, in a ping of about 16.8 million cycles. The
+  // hub unit test covers 2^24 - 1 and 2^24 with stand-in slices instead.
+  task automatic play_clamp_case(input string name, input bit reset_first);
+    bit ok;
+    int whole;
+    int would_clamp;
+    load_case(name, ok);
+    if (!ok)
+      return;
+    if (!has_config_next) begin
+      fail({"case ", case_name, " has no config2.hex"});
+      return;
+    end
+    if (!clamp_case_usable())
+      return;
+    if (reset_first) begin
+      reset_phase();
+      core_reset();
+      wait_core_ready();
+    end
+    write_config(0, 1);
+    drops_allowed = 1;
+    start_case(1);
+    source_hold_index = ping_close[0];
+
+    wait_accepted(1);
+    write_config(1, 0);
+    check_config(1);
+    source_hold_index = -1;
+
+    wait_detections(2 * BEAMS);
+    sink_low_cycles = 32'h3FFF_FFFF;
+    wait_accepted(pair_total);
+    repeat (QUIET_CYCLES) @(negedge clk);
+    sink_low_cycles = 0;
+    finish_case();
+    check_counters();
+    drops_allowed = 0;
+
+    whole = 0;
+    for (int ping = 0; ping < ping_total; ping++) begin
+      if (ping_dropped[ping] != 0 && (ping < 2 || ping == ping_total - 1))
+        fail($sformatf("case %s: ping %0d arrived with %0d dropped records", case_name, ping, ping_dropped[ping]));
+      if (ping_dropped[ping] != BEAMS)
+        continue;
+      whole       = whole + 1;
+      would_clamp = 0;
+      for (int beam = 0; beam < BEAMS; beam++)
+        would_clamp = would_clamp + record_clamped(det_expect[ping * BEAMS + beam]);
+      $display("NOTE calib: case %s ping %0d sent dropped, %0d of its records would be clamped", case_name,
+               ping, would_clamp);
+      if (would_clamp == 0)
+        fail($sformatf("case %s: dropped ping %0d has no record that would be clamped", case_name, ping));
+    end
+    if (whole == 0)
+      fail({"case ", case_name, ": no ping was sent dropped while det_ready was held low"});
   endtask
 
   task automatic test_pings();
@@ -2054,7 +2185,7 @@
     if (!$value$plusargs("period_ns=%f", clk_period_ns))
       clk_period_ns = 8.0;
     if (!$value$plusargs("case_dir=%s", case_dir))
-      case_dir = "tests/cases";
+      case_dir = "tests/cases/eco";
     if (!$value$plusargs("case=%s", case_choice))
       case_choice = "";
     if (!$value$plusargs("watchdog_us=%d", watchdog_us))
