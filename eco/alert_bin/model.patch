ALERT_BIN register, version 1.1: reference model changes against release 1.0

diff --git a/model/kandy_model_pkg.sv b/model/kandy_model_pkg.sv
index 3f9fdd0..eaa12c8 100644
--- a/model/kandy_model_pkg.sv
+++ b/model/kandy_model_pkg.sv
@@ -8,6 +8,7 @@ package kandy_model_pkg;
   localparam longint GAP_SPACING = 160;
   localparam longint CORE_START_EDGE = 5;
   localparam longint FIRST_GAP_EDGE = 140;
+  localparam logic [7:0] VERSION = 8'h02;
 
   // Register addresses
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -21,6 +22,7 @@ package kandy_model_pkg;
   localparam logic [11:0] ADDR_FLAGGED_GAPS = 12'h020;
   localparam logic [11:0] ADDR_DROPPED_REPORTS = 12'h024;
   localparam logic [11:0] ADDR_REPORTS = 12'h028;
+  localparam logic [11:0] ADDR_ALERT_BIN = 12'h02C;
   localparam logic [11:0] ADDR_GAIN = 12'h100;
 
   function automatic logic [15:0] log_code(logic [31:0] value);
@@ -78,6 +80,21 @@ package kandy_model_pkg;
     int dropped_reports;
     int reports;
 
+    // ALERT_BIN: the captured bin and its shown count
+    logic [8:0] alert_bin;
+    logic [3:0] alert_bin_count;
+
+    // The pass sets the alert word by word, word a at edge pass_edge + alert_lag + a.
+    // The specification leaves alert_lag to the design, so the testbench measures it
+    // at radar_alert. A STATUS.ALERT clear is applied at clear_edge once the testbench
+    // knows the edge at which the write acts on the alert, else when the write completes.
+    int alert_lag = 0;
+    longint clear_edge;
+    longint alert_set_edge [$];
+    logic [12:0] alert_set_value [$];
+    longint alert_rise_edge;
+    int set_clear_meetings;
+
     // Bank contents
     logic [15:0] estimate [BINS];
     logic [11:0] variance [BINS];
@@ -148,6 +165,13 @@ package kandy_model_pkg;
       flagged_gaps = 0;
       dropped_reports = 0;
       reports = 0;
+      alert_bin = 9'd0;
+      alert_bin_count = 4'd0;
+      clear_edge = -1;
+      alert_set_edge.delete();
+      alert_set_value.delete();
+      alert_rise_edge = -1;
+      set_clear_meetings = 0;
       for (int b = 0; b < BINS; b++) begin
         estimate[b] = 16'h0000;
         variance[b] = 12'hFFF;
@@ -219,7 +243,8 @@ package kandy_model_pkg;
       longint next_estimate;
       longint next_variance;
       logic [63:0] word;
-      bit set_alert;
+      bit word_alert;
+      logic [12:0] word_capture;
       logic [3:0] shown_count;
 
       // Report decision, taken before a buffer freed on this edge
@@ -235,9 +260,10 @@ package kandy_model_pkg;
         end
       end
 
-      set_alert = 0;
       for (int a = 0; a < WORDS; a++) begin
         word = 64'h0;
+        word_alert = 0;
+        word_capture = 13'd0;
         for (int j = 0; j < 4; j++) begin
           int b = 4 * a + j;
           if (pass_good) begin
@@ -255,17 +281,56 @@ package kandy_model_pkg;
             variance[b] = 12'(next_variance);
             shown_count = (count[b] > 6'd15) ? 4'd15 : 4'(count[b]);
             word[16 * j +: 16] = {estimate[b][15:4], shown_count};
-            if (gap_alert_level != 0 && count[b] >= gap_alert_level) set_alert = 1;
+            if (!word_alert && gap_alert_level != 0 && count[b] >= gap_alert_level) begin
+              word_alert = 1;
+              word_capture = {shown_count, 9'(b)};
+            end
           end
           sum[b] = 30'd0;
           count[b] = 6'd0;
         end
         if (report_sent) report_words.push_back(word);
+        if (word_alert) begin
+          alert_set_edge.push_back(pass_edge + longint'(alert_lag) + longint'(a));
+          alert_set_value.push_back(word_capture);
+        end
       end
-      if (set_alert) alert = 1;
       pass_done = 1;
     endfunction
 
+    // A set wins over a clear in the same edge, and captures even with the alert high
+    function void update_alert();
+      bit set_now;
+      bit clear_now;
+      logic [12:0] capture;
+      set_now = 0;
+      if (alert_set_edge.size() > 0 && alert_set_edge[0] == edge_count) begin
+        set_now = 1;
+        capture = alert_set_value.pop_front();
+        void'(alert_set_edge.pop_front());
+      end
+      clear_now = (clear_edge == edge_count);
+      if (clear_now) clear_edge = -1;
+      if (set_now) begin
+        if (!alert || clear_now) {alert_bin_count, alert_bin} = capture;
+        if (!alert) alert_rise_edge = edge_count;
+        if (clear_now) set_clear_meetings++;
+        alert = 1;
+      end else if (clear_now) begin
+        clear_alert();
+      end
+    endfunction
+
+    function void clear_alert();
+      alert = 0;
+      alert_bin = 9'd0;
+      alert_bin_count = 4'd0;
+    endfunction
+
+    function void schedule_clear(longint edge_number);
+      clear_edge = edge_number;
+    endfunction
+
     function void start_gap();
       gap_started = 1;
       gap_open = 1;
@@ -366,6 +431,7 @@ package kandy_model_pkg;
         pass_pending = 0;
         run_pass();
       end
+      update_alert();
       if (last_word_taken && buffers_occupied > 0) buffers_occupied--;
 
       // The core is still in reset at edges 1 to 4, so their beats leave no trace
@@ -376,7 +442,7 @@ package kandy_model_pkg;
     function bit unmapped(logic [11:0] address);
       logic [11:0] word_address;
       word_address = {address[11:2], 2'b00};
-      if (word_address <= ADDR_REPORTS) return 0;
+      if (word_address <= ADDR_ALERT_BIN) return 0;
       if (word_address >= ADDR_GAIN && word_address < ADDR_GAIN + 12'h080) return 0;
       return 1;
     endfunction
@@ -387,7 +453,7 @@ package kandy_model_pkg;
       if (word_address >= ADDR_GAIN && word_address < ADDR_GAIN + 12'h080)
         return 32'(gain[word_address[6:2]]);
       case (word_address)
-        ADDR_ID: return {16'h4B53, 8'h01, 8'(ref_bins)};
+        ADDR_ID: return {16'h4B53, VERSION, 8'(ref_bins)};
         ADDR_RANK: return 32'(rank);
         ADDR_OFFSET: return 32'(offset);
         ADDR_FRAMES: return 32'(frames_log2);
@@ -398,6 +464,7 @@ package kandy_model_pkg;
         ADDR_FLAGGED_GAPS: return 32'(flagged_gaps);
         ADDR_DROPPED_REPORTS: return 32'(dropped_reports);
         ADDR_REPORTS: return 32'(reports);
+        ADDR_ALERT_BIN: return {16'd0, alert, 2'd0, alert_bin_count, alert_bin};
         default: return 32'h0;
       endcase
     endfunction
@@ -426,7 +493,7 @@ package kandy_model_pkg;
         ADDR_ALERT_LEVEL: alert_level = data[5:0];
         ADDR_PROCESS_NOISE: process_noise = data[11:0];
         ADDR_STATUS: begin
-          if (data[0]) alert = 0;
+          if (data[0]) clear_alert();
           if (data[1]) gap_dropped = 0;
           if (data[2]) gap_flagged = 0;
           if (data[3]) report_dropped = 0;
