--- a/rtl/plrx_output.sv
+++ b/rtl/plrx_output.sv
@@ -1,8 +1,10 @@
 // The output stage picks one byte a cycle for dec_, readback first, then
 // frame-control words, then payload and status bytes. dec_ready only drives the
-// load enables of the output and skid registers, and the sources see a
-// registered ready that falls while the skid register holds the byte that was
-// in flight when the MAC stopped.
+// load enables of the output and skid registers and the FC_ERRORS event, and
+// the sources see a registered ready that falls while the skid register holds
+// the byte that was in flight when the MAC stopped. The second byte of a word
+// that breaks a parity carries a mark, and its transfer raises the event in
+// the next cycle.
 module plrx_output (
   input  logic       clk,
   input  logic       reset_n,
@@ -13,6 +15,7 @@
   input  logic       word_valid,
   input  logic [7:0] word_data,
   input  logic       word_last,
+  input  logic       word_broken,
   output logic       word_ready,
   input  logic       payload_valid,
   input  logic [7:0] payload_data,
@@ -23,7 +26,8 @@
   output logic [7:0] dec_data,
   output logic [1:0] dec_tag,
   output logic       dec_last,
-  input  logic       dec_ready
+  input  logic       dec_ready,
+  output logic       event_fc_error
 );
 
   localparam logic [1:0] TAG_WORD = 2'd1;
@@ -34,12 +38,15 @@
   logic [7:0] offer_data;
   logic [1:0] offer_tag;
   logic       offer_last;
+  logic       offer_marked;
   logic       output_free;
+  logic       dec_marked;
 
   logic       skid_valid;
   logic [7:0] skid_data;
   logic [1:0] skid_tag;
   logic       skid_last;
+  logic       skid_marked;
 
   // Fixed priority
   assign accept = !skid_valid;
@@ -48,6 +55,7 @@
   assign payload_ready = accept && !readback_valid && !word_valid;
 
   assign offer_valid = accept && (readback_valid || word_valid || payload_valid);
+  assign offer_marked = !readback_valid && word_valid && word_last && word_broken;
 
   always_comb
     if (readback_valid) begin
@@ -75,6 +83,7 @@
       dec_data <= 8'd0;
       dec_tag <= 2'd0;
       dec_last <= 1'b0;
+      dec_marked <= 1'b0;
     end
     else if (output_free) begin
       if (skid_valid) begin
@@ -82,6 +91,7 @@
         dec_data <= skid_data;
         dec_tag <= skid_tag;
         dec_last <= skid_last;
+        dec_marked <= skid_marked;
       end
       else begin
         dec_valid <= offer_valid;
@@ -89,6 +99,7 @@
           dec_data <= offer_data;
           dec_tag <= offer_tag;
           dec_last <= offer_last;
+          dec_marked <= offer_marked;
         end
       end
     end
@@ -107,6 +118,14 @@
       skid_data <= offer_data;
       skid_tag <= offer_tag;
       skid_last <= offer_last;
+      skid_marked <= offer_marked;
     end
 
+  // FC_ERRORS event
+  always_ff @(posedge clk or negedge reset_n)
+    if (!reset_n)
+      event_fc_error <= 1'b0;
+    else
+      event_fc_error <= dec_valid && dec_ready && dec_marked;
+
 endmodule
