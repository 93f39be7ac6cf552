--- a/rtl/bdu.sv
+++ b/rtl/bdu.sv
@@ -189,6 +189,7 @@
   logic [23:0]           cal_range;
   logic                  cal_weak;
   logic                  cal_clamped;
+  logic                  cal_uncalibrated;
 
   bdu_detbuf u_detbuf (
     .clk        (core_clk),
@@ -216,6 +217,7 @@
     .cal_range  (cal_range),
     .cal_weak   (cal_weak),
     .cal_clamped (cal_clamped),
+    .cal_uncalibrated (cal_uncalibrated),
     .det_valid  (det_valid),
     .det_ready  (det_ready),
     .det_data   (det_data),
@@ -246,7 +248,8 @@
     .rec_entry   (rec_entry),
     .cal_range   (cal_range),
     .cal_weak    (cal_weak),
-    .cal_clamped (cal_clamped)
+    .cal_clamped (cal_clamped),
+    .cal_uncalibrated (cal_uncalibrated)
   );
 
   // ======================================================================
--- a/rtl/bdu_calib.sv
+++ b/rtl/bdu_calib.sv
@@ -28,7 +28,8 @@
   input  logic [31:0] rec_entry,
   output logic [23:0] cal_range,
   output logic        cal_weak,
-  output logic        cal_clamped
+  output logic        cal_clamped,
+  output logic        cal_uncalibrated
 );
 
   // ======================================================================
@@ -123,4 +124,7 @@
   // Release 1.1: the range was clamped at 0 or at 2^24 - 1
   assign cal_clamped = rec_found & calib_on & ((shifted < 0) | shifted[24]);
 
+  // Release 1.3: the range of a found record was left raw
+  assign cal_uncalibrated = rec_found & ~calib_on;
+
 endmodule
--- a/rtl/bdu_detbuf.sv
+++ b/rtl/bdu_detbuf.sv
@@ -36,6 +36,7 @@
   input  logic [23:0]           cal_range,
   input  logic                  cal_weak,
   input  logic                  cal_clamped,
+  input  logic                  cal_uncalibrated,
 
   // Record stream
   output logic                  det_valid,
@@ -252,7 +253,7 @@
       det_kind <= 1'b0;
       det_last <= (out_beam == 8'd255);
       det_data <= {cal_range, rec_qmax, out_beam, ping_number, 1'b0,
-                   head_rec[1:0], 1'b0, cal_clamped, cal_weak, head_rec[2], rec_found};
+                   head_rec[1:0], cal_uncalibrated, cal_clamped, cal_weak, head_rec[2], rec_found};
     end
   end
 
--- a/rtl/bdu_regs.sv
+++ b/rtl/bdu_regs.sv
@@ -58,7 +58,7 @@
   localparam logic [2:0]  REG_FRAMING   = 3'd5;
   localparam logic [2:0]  REG_DROPS     = 3'd6;
 
-  localparam logic [31:0] ID_VALUE      = {16'h5342, 8'd1, 8'(LAGS)};
+  localparam logic [31:0] ID_VALUE      = {16'h5342, 8'd2, 8'(LAGS)};
 
   localparam logic [1:0]  OP_CONFIG     = 2'd0;
   localparam logic [1:0]  OP_COUNT      = 2'd1;
