--- a/rtl/plrx_config.sv
+++ b/rtl/plrx_config.sv
@@ -18,6 +18,7 @@
   input  logic        event_dropped,
   input  logic        event_frame_started,
   input  logic        event_frame_aborted,
+  input  logic        event_fc_error,
   input  logic        demap_time_valid,
   input  logic [15:0] demap_time,
   input  logic        decode_time_valid,
@@ -72,6 +73,7 @@
   logic [15:0] dropped_count;
   logic [15:0] abort_count;
   logic [15:0] frame_count;
+  logic [15:0] fc_error_count;
 
   readback_phase_t readback_phase;
   logic [7:0]  read_remaining;
@@ -197,6 +199,7 @@
       dropped_count <= 16'd0;
       abort_count <= 16'd0;
       frame_count <= 16'd0;
+      fc_error_count <= 16'd0;
     end
     else begin
       if (demap_time_valid && (demap_time > demap_max))
@@ -209,6 +212,8 @@
         abort_count <= abort_count + 16'd1;
       if (event_frame_started)
         frame_count <= frame_count + 16'd1;
+      if (event_fc_error && (fc_error_count != 16'hFFFF))
+        fc_error_count <= fc_error_count + 16'd1;
     end
 
   // Register read
@@ -227,6 +232,7 @@
       5'd10: read_value = dropped_count;
       5'd11: read_value = abort_count;
       5'd12: read_value = frame_count;
+      5'd13: read_value = fc_error_count;
       default: read_value = 16'd0;
     endcase
 
