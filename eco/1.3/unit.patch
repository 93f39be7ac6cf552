--- a/tb/unit/hub_tb.f
+++ b/tb/unit/hub_tb.f
@@ -1,5 +1,5 @@
 // ======================================================================
-// hub_tb.f : files of the release 1.1 hub unit test
+// hub_tb.f : files of the release 1.3 hub unit test
 // ======================================================================
 --timescale 1ns/1ps
 -DFUNCTIONAL
@@ -10,17 +10,17 @@
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
-build/bdu_eco/src/rtl/bdu_pkg.sv
-build/bdu_eco/src/rtl/sram_sp.sv
-build/bdu_eco/src/rtl/clock_gate.sv
-build/bdu_eco/src/rtl/clock_mux.sv
-build/bdu_eco/src/rtl/sync_2ff.sv
-build/bdu_eco/src/rtl/reset_sync.sv
-build/bdu_eco/src/rtl/bdu_clkrst.sv
-build/bdu_eco/src/rtl/bdu_regs.sv
-build/bdu_eco/src/rtl/bdu_ingress.sv
-build/bdu_eco/src/rtl/bdu_calib.sv
-build/bdu_eco/src/rtl/bdu_detbuf.sv
-build/bdu_eco/src/rtl/bdu.sv
-build/bdu_eco/src/tb/unit/slice_model.sv
-build/bdu_eco/src/tb/unit/hub_tb.sv
+build/bdu_metal_eco/src/rtl/bdu_pkg.sv
+build/bdu_metal_eco/src/rtl/sram_sp.sv
+build/bdu_metal_eco/src/rtl/clock_gate.sv
+build/bdu_metal_eco/src/rtl/clock_mux.sv
+build/bdu_metal_eco/src/rtl/sync_2ff.sv
+build/bdu_metal_eco/src/rtl/reset_sync.sv
+build/bdu_metal_eco/src/rtl/bdu_clkrst.sv
+build/bdu_metal_eco/src/rtl/bdu_regs.sv
+build/bdu_metal_eco/src/rtl/bdu_ingress.sv
+build/bdu_metal_eco/src/rtl/bdu_calib.sv
+build/bdu_metal_eco/src/rtl/bdu_detbuf.sv
+build/bdu_metal_eco/src/rtl/bdu.sv
+build/bdu_metal_eco/src/tb/unit/slice_model.sv
+build/bdu_metal_eco/src/tb/unit/hub_tb.sv
--- a/tb/unit/hub_tb.sv
+++ b/tb/unit/hub_tb.sv
@@ -10,7 +10,7 @@
 
   localparam int          PING_SAMPLES = 16;
   localparam longint      WATCHDOG_NS  = 64'd20_000_000;
-  localparam logic [31:0] ID_VALUE     = {16'h5342, 8'h01, 8'(LAGS)};
+  localparam logic [31:0] ID_VALUE     = {16'h5342, 8'h02, 8'(LAGS)};
 
   // ======================================================================
   // Device under test
@@ -126,7 +126,7 @@
   // Clamp boundary case of the model
   // ======================================================================
 
-  localparam string       CLAMP_DIR     = "tests/cases/eco/hub_clamp";
+  localparam string       CLAMP_DIR     = "tests/cases/metal_eco/hub_clamp";
   localparam int          CLAMP_COLUMNS = 3;
   localparam logic [31:0] WORD_MARK     = 32'hDEAD_C0DE;
   localparam logic [63:0] RECORD_MARK   = 64'hC3C3_5A5A_3C3C_A5A5;
@@ -344,6 +344,7 @@
   typedef struct {
     logic [63:0] data;
     logic        last;
+    logic        calib;
   } record_t;
 
   record_t expected [$];
@@ -367,6 +368,33 @@
   logic [7:0]  cfg_threshold;
   int      firsts_seen;
 
+  // Detection records by bit 4, and by kind under the walk's calibration
+  // setting (index 1 for on)
+  int      flag_set;
+  int      flag_clear;
+  int      found_seen   [2];
+  int      empty_seen   [2];
+  int      dropped_seen [2];
+  int      clamped_seen;
+
+  function automatic void count_flags(input logic [63:0] data, input logic calib);
+    if (data[4]) begin
+      flag_set++;
+    end else begin
+      flag_clear++;
+    end
+    if (data[1]) begin
+      dropped_seen[calib]++;
+    end else if (data[0]) begin
+      found_seen[calib]++;
+    end else begin
+      empty_seen[calib]++;
+    end
+    if (data[3]) begin
+      clamped_seen++;
+    end
+  endfunction
+
   function automatic logic [63:0] expected_record(input logic [63:0] pair, input logic seen,
                                                   input logic dropped, input logic calib,
                                                   input int beam, input int ping);
@@ -379,6 +407,7 @@
     logic [23:0]        cal;
     logic               clamp;
     logic               low_quality;
+    logic               uncalibrated;
     found = ~dropped & seen & pair[32];
     pos   = found ? pair[23:0] : 24'd0;
     qmax  = found ? pair[31:24] : 8'd0;
@@ -397,8 +426,9 @@
       cal = sum[23:0];
     end
     clamp       = found & calib & ((sum < 0) | (sum > 27'sh0FF_FFFF));
-    low_quality = found & calib & (qmax < entry[31:24]);
-    return {cal, qmax, 8'(beam), 16'(ping), 1'b0, count, 1'b0, clamp, low_quality, dropped, found};
+    low_quality  = found & calib & (qmax < entry[31:24]);
+    uncalibrated = found & ~calib;
+    return {cal, qmax, 8'(beam), 16'(ping), 1'b0, count, uncalibrated, clamp, low_quality, dropped, found};
   endfunction
 
   // A walk starts when a ping has ended and the previous readout is done.
@@ -415,9 +445,10 @@
       dropped_walks++;
     end
     for (int b = 0; b < 256; b++) begin
-      r.data = expected_record(ring_pair[slot][b], ring_seen[slot][b], dropped,
-                               ring_calib[slot], b, walks);
-      r.last = (b == 255);
+      r.data  = expected_record(ring_pair[slot][b], ring_seen[slot][b], dropped,
+                                ring_calib[slot], b, walks);
+      r.last  = (b == 255);
+      r.calib = ring_calib[slot];
 
       // The model's record, with this walk's ping number, must agree with
       // the bench's own and is the one expected
@@ -523,6 +554,14 @@
             fail($sformatf("record %016h last %b, expected %016h last %b",
                            det_data, det_last, r.data, r.last));
           end
+
+          // Bit 4 on a found record of a walk with calibration off, never with bit 3
+          checks++;
+          if (det_data[4] !== (det_data[0] & ~r.calib) || (det_data[4] & det_data[3])) begin
+            fail($sformatf("record %016h: uncalibrated flag %b with calibration %b", det_data,
+                           det_data[4], r.calib));
+          end
+          count_flags(det_data, r.calib);
         end
         if (det_last) begin
           readouts++;
@@ -1072,6 +1111,7 @@
   task automatic case_clamp();
     int drops_before;
     int clamped;
+    int uncalibrated;
     // A file is missing or short when its first or last entry keeps its mark
     clamp_config[0]                    = WORD_MARK;
     clamp_config[258]                  = WORD_MARK;
@@ -1089,11 +1129,18 @@
       fail({"case files of ", CLAMP_DIR, " are missing or short"});
       return;
     end
-    clamped = 0;
+    clamped      = 0;
+    uncalibrated = 0;
     for (int k = 0; k < CLAMP_COLUMNS * 256; k++) begin
-      clamped += int'(clamp_det[k][3]);
+      clamped      += int'(clamp_det[k][3]);
+      uncalibrated += int'(clamp_det[k][4]);
+    end
+    $display("hub_tb: clamp case with %0d clamped and %0d uncalibrated records in the model's file",
+             clamped, uncalibrated);
+    checks++;
+    if (uncalibrated == 0) begin
+      fail({"no uncalibrated record in ", CLAMP_DIR, "/det.hex"});
     end
-    $display("hub_tb: clamp case with %0d clamped records in the model's file", clamped);
 
     // Counters from zero, on a table of boundary offsets
     core_reset(20);
@@ -1134,6 +1181,59 @@
     check_counters(5, 0, 256, 0);
   endtask
 
+  // One ping, with CONTROL written while it is open, for the next ping
+  task automatic ping_then_control(input logic [31:0] control);
+    int ends_before;
+    fork
+      ping(PING_SAMPLES, 255);
+      begin
+        repeat (1000) @(posedge clk);
+        ends_before = ends_seen;
+        apb_write(12'h004, control, 1'b0);
+        checks++;
+        if (ends_seen != ends_before) begin
+          fail("CONTROL write completed after the end of its ping");
+        end
+      end
+    join
+  endtask
+
+  // Calibration on, off, on, off, on over five pings of the clamp case's
+  // pairs. Each change is written during the ping before, and the fourth
+  // ping, calibration off, is sent dropped behind a stalled output.
+  task automatic case_uncalibrated();
+    int          drops_before;
+    logic [31:0] control_on;
+    logic [31:0] control_off;
+    core_reset(20);
+    wait_core_up();
+    ring_write     = 0;
+    pings_sent     = 0;
+    drops_before   = dropped_walks;
+    control_on     = clamp_config[0];
+    control_off    = clamp_config[0] & ~32'h2;
+    clamp_pairs_on = 1'b1;
+    max_gap        = 0;
+
+    apb_write(12'h004, control_on, 1'b0);
+    ping_then_control(control_off);
+    ping_then_control(control_on);
+    ping_then_control(control_off);
+    #1 det_ready = 1'b0;
+    ping_then_control(control_on);
+    ping(PING_SAMPLES, 255);
+    repeat (2000) @(posedge clk);
+    #1 det_ready = 1'b1;
+    wait_idle(40000);
+    clamp_pairs_on = 1'b0;
+
+    checks++;
+    if (dropped_walks - drops_before != 1) begin
+      fail("uncalibrated case: one walk sent dropped");
+    end
+    check_counters(5, 0, 256, 0);
+  endtask
+
   // ======================================================================
   // Run
   // ======================================================================
@@ -1174,6 +1274,14 @@
     for (int k = 0; k < 8; k++) begin
       ring_model[k] = 1'b0;
     end
+    flag_set      = 0;
+    flag_clear    = 0;
+    clamped_seen  = 0;
+    for (int k = 0; k < 2; k++) begin
+      found_seen[k]   = 0;
+      empty_seen[k]   = 0;
+      dropped_seen[k] = 0;
+    end
     mirror_reset();
     stage_expected();
 
@@ -1195,6 +1303,25 @@
     case_sweep();
     case_clamp();
     $display("hub_tb: clamp case done, %0d records", records_seen);
+    case_uncalibrated();
+    $display("hub_tb: uncalibrated case done, %0d records", records_seen);
+
+    // Records of every kind for bit 4
+    $display("hub_tb: bit 4 set on %0d detection records and clear on %0d", flag_set, flag_clear);
+    $display("hub_tb: calibration off: %0d found, %0d not found, %0d dropped",
+             found_seen[0], empty_seen[0], dropped_seen[0]);
+    $display("hub_tb: calibration on: %0d found (%0d clamped), %0d not found, %0d dropped",
+             found_seen[1], clamped_seen, empty_seen[1], dropped_seen[1]);
+    checks++;
+    if (flag_set == 0 || clamped_seen == 0) begin
+      fail("no record with bit 4 or no clamped record was seen");
+    end
+    for (int k = 0; k < 2; k++) begin
+      checks++;
+      if (found_seen[k] == 0 || empty_seen[k] == 0 || dropped_seen[k] == 0) begin
+        fail($sformatf("calibration %0d: found, not found and dropped records not all seen", k));
+      end
+    end
 
     $display("hub_tb: %0d detection records, %0d monitor records, %0d pings opened",
              records_seen, monitor_seen, firsts_seen);
