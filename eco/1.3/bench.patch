--- a/tb/bdu_tb_pkg.sv
+++ b/tb/bdu_tb_pkg.sv
@@ -32,7 +32,7 @@
   localparam logic [11:0] ADDR_DROPS     = 12'h018;
   localparam logic [11:0] ADDR_CALIB     = 12'h400;
 
-  localparam logic [31:0] ID_VALUE        = {16'h5342, 8'h01, 8'(LAGS)};
+  localparam logic [31:0] ID_VALUE        = {16'h5342, 8'h02, 8'(LAGS)};
   localparam logic [31:0] CONTROL_MASK    = 32'h0000_FF03;
   localparam logic [31:0] THRESHOLD_MASK  = 32'h0000_00FF;
   localparam logic [31:0] CONTROL_RESET   = 32'h0000_0000;
@@ -228,6 +228,10 @@
     return record[3];
   endfunction
 
+  function automatic bit record_uncalibrated(input logic [63:0] record);
+    return record[4];
+  endfunction
+
   function automatic int record_range(input logic [63:0] record);
     return int'(record[63:40]);
   endfunction
--- a/tb/bdu_tb.sv
+++ b/tb/bdu_tb.sv
@@ -126,10 +126,32 @@
   int          monitor_checked;
   int          total_accepted;
 
+  // Detection records by found, bit 4 and the ping's calibration setting
+  typedef enum int {
+    FLAG_OFF_SET, FLAG_OFF_CLEAR, FLAG_ON_SET, FLAG_ON_CLEAR, FLAG_EMPTY_OFF, FLAG_EMPTY_ON, FLAG_EMPTY_SET,
+    FLAG_CLAMPED, FLAG_BOTH, FLAG_DROPPED, FLAG_DROPPED_OFF, FLAG_KINDS
+  } flag_kind_e;
+
+  typedef int flag_tally_t [FLAG_KINDS];
+
+  flag_tally_t flag_tally;
+
+  function automatic string tally_text(input flag_tally_t tally);
+    return {$sformatf("calibration off: %0d found with bit 4 set, %0d without, %0d not found; ",
+                      tally[FLAG_OFF_SET], tally[FLAG_OFF_CLEAR], tally[FLAG_EMPTY_OFF]),
+            $sformatf("calibration on: %0d found without bit 4 (%0d clamped), %0d with it, %0d not found; ",
+                      tally[FLAG_ON_CLEAR], tally[FLAG_CLAMPED], tally[FLAG_ON_SET], tally[FLAG_EMPTY_ON]),
+            $sformatf("%0d not found with bit 4, %0d with bits 3 and 4; ", tally[FLAG_EMPTY_SET], tally[FLAG_BOTH]),
+            $sformatf("%0d dropped, %0d of them uncalibrated had they been sent", tally[FLAG_DROPPED],
+                      tally[FLAG_DROPPED_OFF])};
+  endfunction
+
   function automatic void finish_run();
     if (finished)
       return;
     finished = 1;
+    if (detections_checked > 0)
+      $display("NOTE uncalibrated: %s", tally_text(flag_tally));
     if (ready_resets > 0)
       $display("NOTE bf_ready high at most %0d rising clk edges after rst_n rose, over %0d resets, %0d of them timed exactly",
                ready_edges_max, ready_resets, ready_exact_resets);
@@ -547,10 +569,26 @@
     return config_main[0];
   endfunction
 
+  function automatic void count_flags(input logic [63:0] data, input bit calib_off);
+    flag_kind_e kind;
+    if (!record_found(data))
+      kind = record_uncalibrated(data) ? FLAG_EMPTY_SET : (calib_off ? FLAG_EMPTY_OFF : FLAG_EMPTY_ON);
+    else if (calib_off)
+      kind = record_uncalibrated(data) ? FLAG_OFF_SET : FLAG_OFF_CLEAR;
+    else
+      kind = record_uncalibrated(data) ? FLAG_ON_SET : FLAG_ON_CLEAR;
+    flag_tally[kind] = flag_tally[kind] + 1;
+    if (record_clamped(data))
+      flag_tally[FLAG_CLAMPED] = flag_tally[FLAG_CLAMPED] + 1;
+    if (record_clamped(data) && record_uncalibrated(data))
+      flag_tally[FLAG_BOTH] = flag_tally[FLAG_BOTH] + 1;
+  endfunction
+
   function automatic void take_detection(input logic [63:0] data, input logic last, input int appear);
     int          index;
     int          beam;
     int          ping;
+    bit          calib_off;
     logic [63:0] expected;
 
     index              = det_seen;
@@ -577,6 +615,12 @@
       fail($sformatf("ping %0d beam %0d: clamp flag on record %016h, CONTROL %08h", ping, beam, data,
                      ping_control(ping)));
 
+    // An uncalibrated range needs a crossing, calibration off for the ping and no clamp flag
+    calib_off = (ping_control(ping)[1] === 1'b0);
+    if (record_uncalibrated(data) && !(record_found(data) && calib_off && !record_clamped(data)))
+      fail($sformatf("ping %0d beam %0d: uncalibrated flag on record %016h, CONTROL %08h", ping, beam, data,
+                     ping_control(ping)));
+
     // Payload of a ping shorter than 16 samples is not specified
     if (ping_samples[ping] < MIN_PING_SAMPLES) begin
       if (data[1] === 1'b1) begin
@@ -593,9 +637,17 @@
         fail($sformatf("dropped record with payload on ping %0d beam %0d: %016h", ping, beam, data));
       det_dropped        = det_dropped + 1;
       ping_dropped[ping] = ping_dropped[ping] + 1;
+      flag_tally[FLAG_DROPPED] = flag_tally[FLAG_DROPPED] + 1;
+      if (record_uncalibrated(expected))
+        flag_tally[FLAG_DROPPED_OFF] = flag_tally[FLAG_DROPPED_OFF] + 1;
       return;
     end
 
+    count_flags(data, calib_off);
+    if (record_found(data) && calib_off && !record_uncalibrated(data))
+      fail($sformatf("ping %0d beam %0d: found with calibration off, no uncalibrated flag on record %016h",
+                     ping, beam, data));
+
     if (data === expected) begin
       if (calib_window && ping == 0)
         calib_old = calib_old + 1;
@@ -1669,6 +1721,12 @@
                        case_name, beam, plain, calibrated));
         return 0;
       end
+      if (record_uncalibrated(plain) !== record_found(plain) || record_uncalibrated(calibrated)) begin
+        fail($sformatf("case %s: beam %0d has bit 4 %b with calibration off and %b with it on: %016h, %016h",
+                       case_name, beam, record_uncalibrated(plain), record_uncalibrated(calibrated), plain,
+                       calibrated));
+        return 0;
+      end
       if (!record_found(plain)) begin
         if (total < 0)
           unfound = unfound + 1;
@@ -1704,9 +1762,11 @@
   // crossing after sample 32,768, in a ping of about 16.8 million cycles. The
   // hub unit test covers 2^24 - 1 and 2^24 with stand-in slices instead.
   task automatic play_clamp_case(input string name, input bit reset_first);
-    bit ok;
-    int whole;
-    int would_clamp;
+    bit          ok;
+    int          whole;
+    int          would_clamp;
+    flag_tally_t tally_start;
+    flag_tally_t case_tally;
     load_case(name, ok);
     if (!ok)
       return;
@@ -1723,6 +1783,7 @@
     end
     write_config(0, 1);
     drops_allowed = 1;
+    tally_start   = flag_tally;
     start_case(1);
     source_hold_index = ping_close[0];
 
@@ -1757,6 +1818,14 @@
     end
     if (whole == 0)
       fail({"case ", case_name, ": no ping was sent dropped while det_ready was held low"});
+
+    // Records of every kind for bit 4
+    foreach (case_tally[kind])
+      case_tally[kind] = flag_tally[kind] - tally_start[kind];
+    $display("NOTE calib: case %s, %s", case_name, tally_text(case_tally));
+    if (case_tally[FLAG_OFF_SET] == 0 || case_tally[FLAG_EMPTY_OFF] == 0 || case_tally[FLAG_ON_CLEAR] == 0 ||
+        case_tally[FLAG_CLAMPED] == 0 || case_tally[FLAG_EMPTY_ON] == 0 || case_tally[FLAG_DROPPED] == 0)
+      fail({"case ", case_name, ": records of some kind for bit 4 were not seen"});
   endtask
 
   task automatic test_pings();
@@ -1766,7 +1835,9 @@
   endtask
 
   task automatic play_config_case(input string name, input bit reset_first);
-    bit ok;
+    bit          ok;
+    flag_tally_t tally_start;
+    flag_tally_t case_tally;
     load_case(name, ok);
     if (!ok)
       return;
@@ -1786,6 +1857,7 @@
       wait_core_ready();
     end
     write_config(0, 1);
+    tally_start = flag_tally;
     start_case(1);
     source_hold_index = ping_close[0];
 
@@ -1797,6 +1869,16 @@
 
     finish_case();
     check_counters();
+
+    // A change of calibration must show in bit 4 from ping 1
+    if (config_main[0][1] !== config_next[0][1]) begin
+      foreach (case_tally[kind])
+        case_tally[kind] = flag_tally[kind] - tally_start[kind];
+      $display("NOTE config: case %s, calibration %0d then %0d, %s", case_name, config_main[0][1],
+               config_next[0][1], tally_text(case_tally));
+      if (case_tally[FLAG_OFF_SET] == 0 || case_tally[FLAG_ON_CLEAR] == 0)
+        fail({"case ", case_name, ": no found records under both calibration settings"});
+    end
   endtask
 
   task automatic test_config();
@@ -2185,7 +2267,7 @@
     if (!$value$plusargs("period_ns=%f", clk_period_ns))
       clk_period_ns = 8.0;
     if (!$value$plusargs("case_dir=%s", case_dir))
-      case_dir = "tests/cases/eco";
+      case_dir = "tests/cases/metal_eco";
     if (!$value$plusargs("case=%s", case_choice))
       case_choice = "";
     if (!$value$plusargs("watchdog_us=%d", watchdog_us))
@@ -2273,6 +2355,8 @@
     monitor_exact      = 1;
     calib_window       = 0;
     apb_abandoned      = 0;
+    foreach (flag_tally[kind])
+      flag_tally[kind] = 0;
     expect_restart();
   endtask
 
