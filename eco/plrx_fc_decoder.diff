--- a/rtl/plrx_fc_decoder.sv
+++ b/rtl/plrx_fc_decoder.sv
@@ -2,8 +2,8 @@
 // min-sum iterations over the 5 by 5 single-parity product code. The sums build
 // up in a ring of 25 accumulators that turns once per value, which keeps the
 // adder at the head of the ring. The iterations take one row or column a cycle
-// through a six-stage pipeline, and a last pass over rows 0 to 3 decides the
-// word 87 cycles after the last value.
+// through a six-stage pipeline, and a last pass over the rows decides the word
+// 87 cycles after the last value and checks the parities of all 25 decisions.
 module plrx_fc_decoder (
   input  logic       clk,
   input  logic       reset_n,
@@ -15,6 +15,7 @@
   output logic       word_valid,
   output logic [7:0] word_data,
   output logic       word_last,
+  output logic       word_broken,
   input  logic       word_ready
 );
 
@@ -79,6 +80,9 @@
   logic        sum_decision;
   logic [11:0] sum_value [5];
   logic [3:0]  decided_bits;
+  logic [4:0]  decided_line;
+  logic [4:0]  column_parity;
+  logic        row_broken;
 
   logic [11:0] absolute_sum [5];
   logic [8:0]  magnitude_next [5];
@@ -204,8 +208,10 @@
   // A pass issues its five lines in steps 0 to 4 and the last one is written
   // back at step 9, just before the next pass reads it. Keep this pace,
   // because the word must leave ahead of the frame's first payload byte, which
-  // needs at least one more symbol and its traceback (over 170 cycles).
-  assign issue = (state == STATE_DECODING) && (step < (decision_pass ? 4'd4 : 4'd5));
+  // needs at least one more symbol and its traceback (over 170 cycles). The
+  // decision pass ends at step 5 with row 4 still in the pipeline, since row 4
+  // only feeds the parity check.
+  assign issue = (state == STATE_DECODING) && (step < 4'd5);
   assign pass_end = (state == STATE_DECODING) && (step == (decision_pass ? 4'd5 : 4'd9));
   assign decode_done = pass_end && decision_pass;
   assign issue_line = issue ? (5'b00001 << step[2:0]) : 5'b00000;
@@ -296,8 +302,10 @@
 
   // Decisions
   always_comb
-    for (int lane = 0; lane < 4; lane++)
-      decided_bits[lane] = sum_value[lane][11];
+    for (int lane = 0; lane < 5; lane++)
+      decided_line[lane] = sum_value[lane][11];
+
+  assign decided_bits = decided_line[3:0];
 
   always_ff @(posedge clk)
     if (sum_valid && sum_decision) begin
@@ -307,6 +315,28 @@
         word_high[7:4] <= decided_bits;
     end
 
+  // Parity check
+  always_ff @(posedge clk)
+    if (sum_valid && sum_decision) begin
+      if (sum_line[0]) begin
+        column_parity <= decided_line;
+        row_broken <= ^decided_line;
+      end
+      else begin
+        column_parity <= column_parity ^ decided_line;
+        row_broken <= row_broken || (^decided_line);
+      end
+    end
+
+  // Row 4 is decided in the first cycle of word_valid, so the flag is ready in
+  // the next one, the first in which the second byte can be offered. It holds
+  // until the next word is decided.
+  always_ff @(posedge clk or negedge reset_n)
+    if (!reset_n)
+      word_broken <= 1'b0;
+    else if (sum_valid && sum_decision && sum_line[4])
+      word_broken <= row_broken || (^decided_line) || (|(column_parity ^ decided_line));
+
   // Limit and magnitude
   always_comb
     for (int lane = 0; lane < 5; lane++) begin
