--- a/tb/plrx_tb.sv
+++ b/tb/plrx_tb.sv
@@ -590,6 +590,37 @@
     if (hold_left != 0) hold_left--;
   end
 
+  // FC_ERRORS counter steps
+  // The counter may step by one only at the clk edge after a word's second byte moves at dec_, and reads 0 while
+  // rst_n is low. The check reads the RTL's counter, so a netlist build (PLRX_NETLIST) leaves it out.
+  logic [15:0] fc_errors_preset = '0;
+  bit          preset_pending = 1'b0;
+  logic [15:0] counter_seen = '0;
+  bit          word_moved = 1'b0;
+  bit          word_moved_before = 1'b0;
+
+`ifndef PLRX_NETLIST
+  always @(posedge clk) word_moved = rst_n && dec_valid_seen && dec_ready && dec_word_seen[10:8] == 3'b011;
+
+  always @(negedge clk) begin
+    logic [15:0] counter;
+    counter = dut.u_config.fc_error_count;
+    if (checks_on && !finishing) begin
+      if (!rst_n && counter != 16'h0000)
+        flag($sformatf("FC_ERRORS is %04x while rst_n is low", counter));
+      else if (rst_n && counter != counter_seen) begin
+        if (!word_moved_before)
+          flag($sformatf("FC_ERRORS went from %04x to %04x with no word moved at dec_ in the cycle before", counter_seen,
+                         counter));
+        else if (counter_seen == 16'hFFFF || counter != counter_seen + 16'd1)
+          flag($sformatf("FC_ERRORS went from %04x to %04x for one word", counter_seen, counter));
+      end
+    end
+    counter_seen = counter;
+    word_moved_before = word_moved;
+  end
+`endif
+
   // Sequencer
   typedef enum logic [1:0] {DRIVE_LATER, DRIVE_FRONTEND, DRIVE_CORE, DRIVE_NOW} drive_point_t;
   drive_point_t drive_point = DRIVE_LATER;
@@ -751,6 +782,30 @@
     if (bins_held != 0) flag($sformatf("%0d bins of the workload waited for bin_ready outside a reset", bins_held));
   endtask
 
+  // Saturation by traffic alone would take 65,535 failing words, so the run deposits its start value in the RTL's
+  // counter once, after the release of its first reset. The deposit waits for cmd_ready, because the counter is held
+  // at 0 until the core leaves reset, and no word can move before that.
+  task automatic deposit_preset();
+    int edges = 0;
+    if (!preset_pending) return;
+    preset_pending = 1'b0;
+`ifdef PLRX_NETLIST
+    flag("+fc_errors_preset needs the RTL, a netlist build has no counter to deposit into");
+`else
+    do begin
+      @(negedge clk);
+      edges++;
+    end while (!cmd_ready && edges < 8);
+    if (!cmd_ready) flag("cmd_ready did not rise after the first reset, FC_ERRORS not deposited");
+    else begin
+      dut.u_config.fc_error_count = fc_errors_preset;
+      counter_seen = fc_errors_preset;
+      $display("FC_ERRORS deposited as %04x at clk cycle %0d", fc_errors_preset, clock_cycles);
+    end
+    drive_point = DRIVE_CORE;
+`endif
+  endtask
+
   task automatic conclude();
     finishing = 1'b1;
     $display("FIGURE transfer_signature %0d", ~signature);
@@ -769,6 +824,7 @@
     logic [63:0] word;
 
     load_case();
+    preset_pending = $value$plusargs("fc_errors_preset=%h", fc_errors_preset);
 
     // The resets are pulsed twice at power-up, and only the second pulse is judged. The first resets every register
     // whose reset net starts high. The second comes once every reset synchronizer has settled high, so it is a
@@ -787,6 +843,7 @@
       reset_fall(2'b11);
       #(POWER_UP_LENGTH);
       reset_release(2'b11);
+      deposit_preset();
     end
 
     for (int index = 0; index < event_count; index++) begin
@@ -795,7 +852,10 @@
         4'd1: send_bin(int'(word[59:32]), word[31:0]);
         4'd9: repeat (int'(word[59:32])) send_bin(0, word[31:0]);
         4'd2: send_command(word[15:0], 0);
-        4'd3: apply_reset(word[33:32], int'(word[15:0]), int'(word[31:16]));
+        4'd3: begin
+          apply_reset(word[33:32], int'(word[15:0]), int'(word[31:16]));
+          deposit_preset();
+        end
         4'd4: begin
           hold_posted = int'(word[59:32]);
           hold_post_time = $realtime;
