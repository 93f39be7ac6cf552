--- a/tb/unit/hub_tb.f
+++ b/tb/unit/hub_tb.f
@@ -1,5 +1,5 @@
 // ======================================================================
-// hub_tb.f : files of the hub unit test with slice stand-ins
+// hub_tb.f : files of the release 1.1 hub unit test
 // ======================================================================
 --timescale 1ns/1ps
 -DFUNCTIONAL
@@ -10,17 +10,17 @@
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
-rtl/bdu_pkg.sv
-rtl/sram_sp.sv
-rtl/clock_gate.sv
-rtl/clock_mux.sv
-rtl/sync_2ff.sv
-rtl/reset_sync.sv
-rtl/bdu_clkrst.sv
-rtl/bdu_regs.sv
-rtl/bdu_ingress.sv
-rtl/bdu_calib.sv
-rtl/bdu_detbuf.sv
-rtl/bdu.sv
-tb/unit/slice_model.sv
-tb/unit/hub_tb.sv
+build/bdu_eco/src/rtl/bdu_pkg.sv
+build/bdu_eco/src/rtl/sram_sp.sv
+build/bdu_eco/src/rtl/clock_gate.sv
+build/bdu_eco/src/rtl/clock_mux.sv
+build/bdu_eco/src/rtl/sync_2ff.sv
+build/bdu_eco/src/rtl/reset_sync.sv
+build/bdu_eco/src/rtl/bdu_clkrst.sv
+build/bdu_eco/src/rtl/bdu_regs.sv
+build/bdu_eco/src/rtl/bdu_ingress.sv
+build/bdu_eco/src/rtl/bdu_calib.sv
+build/bdu_eco/src/rtl/bdu_detbuf.sv
+build/bdu_eco/src/rtl/bdu.sv
+build/bdu_eco/src/tb/unit/slice_model.sv
+build/bdu_eco/src/tb/unit/hub_tb.sv
--- a/tb/unit/hub_tb.sv
+++ b/tb/unit/hub_tb.sv
@@ -122,9 +122,27 @@
     return h ^ (h >> 32);
   endfunction
 
-  // Pairs with range positions next to both clamps on two beams in 16
+  // ======================================================================
+  // Clamp boundary case of the model
+  // ======================================================================
+
+  localparam string       CLAMP_DIR     = "tests/cases/eco/hub_clamp";
+  localparam int          CLAMP_COLUMNS = 3;
+  localparam logic [31:0] WORD_MARK     = 32'hDEAD_C0DE;
+  localparam logic [63:0] RECORD_MARK   = 64'hC3C3_5A5A_3C3C_A5A5;
+
+  logic [31:0] clamp_config [259];
+  logic [63:0] clamp_pairs  [256];
+  logic [63:0] clamp_det    [CLAMP_COLUMNS * 256];
+  bit          clamp_pairs_on;
+
+  // Pairs with range positions next to both clamps on two beams in 16. The
+  // clamp case takes every pair of a beam from the model's file instead.
   function automatic logic [63:0] make_pair(input int ping, input int beam, input int sample);
     logic [63:0] h;
+    if (clamp_pairs_on) begin
+      return clamp_pairs[beam];
+    end
     h = mix64({16'(ping), 16'(beam), 16'(sample), 16'h5A5A});
     if (beam % 16 == 0) begin
       h[23:0] = 24'h00_0020;
@@ -253,6 +271,7 @@
   logic [63:0] ring_pair  [8][256];
   logic        ring_seen  [8][256];
   logic        ring_calib [8];
+  logic        ring_model [8];
   int          ring_write;
 
   logic [63:0] open_pair [256];
@@ -303,6 +322,7 @@
             ring_seen[ring_write % 8][k] = open_seen[k];
           end
           ring_calib[ring_write % 8] = pair_calib;
+          ring_model[ring_write % 8] = clamp_pairs_on;
           ring_write++;
           return;
         end
@@ -357,6 +377,7 @@
     logic [31:0]        entry;
     logic signed [26:0] sum;
     logic [23:0]        cal;
+    logic               clamp;
     logic               low_quality;
     found = ~dropped & seen & pair[32];
     pos   = found ? pair[23:0] : 24'd0;
@@ -375,16 +396,19 @@
     end else begin
       cal = sum[23:0];
     end
+    clamp       = found & calib & ((sum < 0) | (sum > 27'sh0FF_FFFF));
     low_quality = found & calib & (qmax < entry[31:24]);
-    return {cal, qmax, 8'(beam), 16'(ping), 1'b0, count, 2'b00, low_quality, dropped, found};
+    return {cal, qmax, 8'(beam), 16'(ping), 1'b0, count, 1'b0, clamp, low_quality, dropped, found};
   endfunction
 
   // A walk starts when a ping has ended and the previous readout is done.
   // With more than one ping owed the slices send the older ping dropped.
   task automatic start_walk();
-    bit      dropped;
-    int      slot;
-    record_t r;
+    bit          dropped;
+    int          slot;
+    int          column;
+    logic [63:0] model;
+    record_t     r;
     dropped = (ends_seen - walks) > 1;
     slot    = walks % 8;
     if (dropped) begin
@@ -394,6 +418,20 @@
       r.data = expected_record(ring_pair[slot][b], ring_seen[slot][b], dropped,
                                ring_calib[slot], b, walks);
       r.last = (b == 255);
+
+      // The model's record, with this walk's ping number, must agree with
+      // the bench's own and is the one expected
+      if (ring_model[slot]) begin
+        column      = dropped ? 2 : (ring_calib[slot] ? 0 : 1);
+        model       = clamp_det[column * 256 + b];
+        model[23:8] = 16'(walks);
+        checks++;
+        if (model !== r.data) begin
+          fail($sformatf("beam %0d column %0d: model record %016h, bench record %016h",
+                         b, column, model, r.data));
+        end
+        r.data = model;
+      end
       expected.push_back(r);
     end
     walks++;
@@ -1029,6 +1067,73 @@
     end
   endtask
 
+  // Clamp flag at pos + offset = -1, 0, 2^24 - 1 and 2^24, with calibration
+  // on and off, beams without a crossing, and a walk sent dropped
+  task automatic case_clamp();
+    int drops_before;
+    int clamped;
+    // A file is missing or short when its first or last entry keeps its mark
+    clamp_config[0]                    = WORD_MARK;
+    clamp_config[258]                  = WORD_MARK;
+    clamp_pairs[0]                     = RECORD_MARK;
+    clamp_pairs[255]                   = RECORD_MARK;
+    clamp_det[0]                       = RECORD_MARK;
+    clamp_det[CLAMP_COLUMNS * 256 - 1] = RECORD_MARK;
+    $readmemh({CLAMP_DIR, "/config.hex"}, clamp_config);
+    $readmemh({CLAMP_DIR, "/slices.hex"}, clamp_pairs);
+    $readmemh({CLAMP_DIR, "/det.hex"}, clamp_det);
+    checks++;
+    if (clamp_config[0] === WORD_MARK || clamp_config[258] === WORD_MARK ||
+        clamp_pairs[0] === RECORD_MARK || clamp_pairs[255] === RECORD_MARK ||
+        clamp_det[0] === RECORD_MARK || clamp_det[CLAMP_COLUMNS * 256 - 1] === RECORD_MARK) begin
+      fail({"case files of ", CLAMP_DIR, " are missing or short"});
+      return;
+    end
+    clamped = 0;
+    for (int k = 0; k < CLAMP_COLUMNS * 256; k++) begin
+      clamped += int'(clamp_det[k][3]);
+    end
+    $display("hub_tb: clamp case with %0d clamped records in the model's file", clamped);
+
+    // Counters from zero, on a table of boundary offsets
+    core_reset(20);
+    wait_core_up();
+    ring_write   = 0;
+    pings_sent   = 0;
+    drops_before = dropped_walks;
+    for (int b = 0; b < 256; b++) begin
+      apb_write(12'h400 + 12'(b * 4), clamp_config[3 + b], 1'b0);
+    end
+    apb_write(12'h008, clamp_config[1], 1'b0);
+    apb_write(12'h00C, clamp_config[2], 1'b0);
+    clamp_pairs_on = 1'b1;
+    max_gap        = 0;
+
+    // Calibration on, then off for the same pairs
+    apb_write(12'h004, clamp_config[0], 1'b0);
+    ping(PING_SAMPLES, 255);
+    apb_write(12'h004, clamp_config[0] & ~32'h2, 1'b0);
+    ping(PING_SAMPLES, 255);
+
+    // Stalled output: the middle ping, calibration on, is sent dropped
+    apb_write(12'h004, clamp_config[0], 1'b0);
+    ping(PING_SAMPLES, 255);
+    #1 det_ready = 1'b0;
+    ping(PING_SAMPLES, 255);
+    apb_write(12'h004, clamp_config[0] & ~32'h2, 1'b0);
+    ping(PING_SAMPLES, 255);
+    repeat (2000) @(posedge clk);
+    #1 det_ready = 1'b1;
+    wait_idle(40000);
+    clamp_pairs_on = 1'b0;
+
+    checks++;
+    if (dropped_walks - drops_before != 1) begin
+      fail("clamp case: one walk sent dropped");
+    end
+    check_counters(5, 0, 256, 0);
+  endtask
+
   // ======================================================================
   // Run
   // ======================================================================
@@ -1065,6 +1170,10 @@
     monitor_strict = 1'b1;
     monitor_beam   = 0;
     monitor_lag   = 0;
+    clamp_pairs_on = 1'b0;
+    for (int k = 0; k < 8; k++) begin
+      ring_model[k] = 1'b0;
+    end
     mirror_reset();
     stage_expected();
 
@@ -1084,6 +1193,8 @@
     case_apb_reset_traffic();
     $display("hub_tb: resets in traffic done, %0d records", records_seen);
     case_sweep();
+    case_clamp();
+    $display("hub_tb: clamp case done, %0d records", records_seen);
 
     $display("hub_tb: %0d detection records, %0d monitor records, %0d pings opened",
              records_seen, monitor_seen, firsts_seen);
