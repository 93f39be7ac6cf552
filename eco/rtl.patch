--- a/rtl/bdu.sv
+++ b/rtl/bdu.sv
@@ -187,6 +187,7 @@
   logic [31:0]           rec_entry;
   logic [23:0]           cal_range;
   logic                  cal_weak;
+  logic                  cal_clamped;
 
   bdu_detbuf u_detbuf (
     .clk        (core_clk),
@@ -212,6 +213,7 @@
     .rec_entry  (rec_entry),
     .cal_range  (cal_range),
     .cal_weak   (cal_weak),
+    .cal_clamped (cal_clamped),
     .det_valid  (det_valid),
     .det_ready  (det_ready),
     .det_data   (det_data),
@@ -241,7 +243,8 @@
     .rec_qmax    (rec_qmax),
     .rec_entry   (rec_entry),
     .cal_range   (cal_range),
-    .cal_weak    (cal_weak)
+    .cal_weak    (cal_weak),
+    .cal_clamped (cal_clamped)
   );
 
   // ======================================================================
--- a/rtl/bdu_calib.sv
+++ b/rtl/bdu_calib.sv
@@ -27,7 +27,8 @@
   input  logic [7:0]  rec_qmax,
   input  logic [31:0] rec_entry,
   output logic [23:0] cal_range,
-  output logic        cal_weak
+  output logic        cal_weak,
+  output logic        cal_clamped
 );
 
   // ======================================================================
@@ -119,4 +120,7 @@
 
   assign cal_weak = rec_found & calib_on & (rec_qmax < min_quality);
 
+  // Release 1.1: the range was clamped at 0 or at 2^24 - 1
+  assign cal_clamped = rec_found & calib_on & ((shifted < 0) | shifted[24]);
+
 endmodule
--- a/rtl/bdu_detbuf.sv
+++ b/rtl/bdu_detbuf.sv
@@ -34,6 +34,7 @@
   output logic [31:0]           rec_entry,
   input  logic [23:0]           cal_range,
   input  logic                  cal_weak,
+  input  logic                  cal_clamped,
 
   // Record stream
   output logic                  det_valid,
@@ -250,7 +251,7 @@
       det_kind <= 1'b0;
       det_last <= (out_beam == 8'd255);
       det_data <= {cal_range, rec_qmax, out_beam, ping_number, 1'b0,
-                   head_rec[1:0], 2'b00, cal_weak, head_rec[2], rec_found};
+                   head_rec[1:0], 1'b0, cal_clamped, cal_weak, head_rec[2], rec_found};
     end
   end
 
