--- a/rtl/plrx.sv
+++ b/rtl/plrx.sv
@@ -83,12 +83,14 @@
   logic        word_valid;
   logic [7:0]  word_data;
   logic        word_last;
+  logic        word_broken;
   logic        word_ready;
   logic        payload_valid;
   logic [7:0]  payload_data;
   logic [1:0]  payload_tag;
   logic        payload_last;
   logic        payload_ready;
+  logic        event_fc_error;
 
   assign scan_out = 8'd0;
 
@@ -225,6 +227,7 @@
     .word_valid,
     .word_data,
     .word_last,
+    .word_broken,
     .word_ready
   );
 
@@ -243,6 +246,7 @@
     .event_dropped,
     .event_frame_started,
     .event_frame_aborted,
+    .event_fc_error,
     .demap_time_valid,
     .demap_time,
     .decode_time_valid,
@@ -264,6 +268,7 @@
     .word_valid,
     .word_data,
     .word_last,
+    .word_broken,
     .word_ready,
     .payload_valid,
     .payload_data,
@@ -274,7 +279,8 @@
     .dec_data,
     .dec_tag,
     .dec_last,
-    .dec_ready
+    .dec_ready,
+    .event_fc_error
   );
 
 endmodule
