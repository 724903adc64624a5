ALERT_BIN register, version 1.1: testbench changes against release 1.0

diff --git a/tb/kandy_tb.sv b/tb/kandy_tb.sv
index c4aac88..465c223 100644
--- a/tb/kandy_tb.sv
+++ b/tb/kandy_tb.sv
@@ -230,6 +230,15 @@ module kandy_tb;
   bit previous_last;
   bit status_write_busy = 1'b0;
 
+  // radar_alert against the model. Edges are the model's, counted after rst_n rises.
+  // Once the alert's timing has been measured, alert_exact compares it at every edge.
+  bit alert_sampled = 1'b0;
+  longint alert_rise_edge = -1;
+  longint alert_fall_edge = -1;
+  bit alert_exact = 1'b0;
+  int clear_latency = 0;
+  longint apb_taken_edge = -1;
+
   // Bank write bookkeeping
   bit strict_writes = 1'b0;
   real beat_time [BEAT_RING * WORDS];
@@ -405,6 +414,16 @@ module kandy_tb;
     previous_data = m_axis_tdata;
     previous_last = m_axis_tlast;
 
+    // radar_alert as sampled here was set by the previous edge
+    if (model_live && rst_n) begin
+      if (radar_alert === 1'b1 && !alert_sampled) alert_rise_edge = model.edge_count;
+      if (radar_alert === 1'b0 && alert_sampled) alert_fall_edge = model.edge_count;
+      if (alert_exact && radar_alert !== model.alert)
+        fail($sformatf("radar_alert is %b after edge %0d, expected %b", radar_alert, model.edge_count,
+                       model.alert));
+    end
+    alert_sampled = (radar_alert === 1'b1);
+
     // Model
     if (model != null && (model_live || !rst_n)) begin
       model_live = 1'b1;
@@ -434,8 +453,8 @@ module kandy_tb;
       end
     end
 
-    // Alert
-    if (alert_settled() && radar_alert !== model.alert)
+    // Alert, once settled unless it is compared at every edge
+    if (!alert_exact && alert_settled() && radar_alert !== model.alert)
       fail($sformatf("radar_alert is %b, expected %b", radar_alert, model.alert));
 
     drain_writes();
@@ -465,6 +484,7 @@ module kandy_tb;
   localparam int KIND_QUIET = 3;
   localparam int KIND_MARKED = 4;
   localparam int KIND_RAMP = 5;
+  localparam int KIND_PATTERN = 6;
 
   // Reset releases before a first transfer
   localparam int RELEASE_APB = 0;
@@ -516,6 +536,15 @@ module kandy_tb;
       forever begin
         @(posedge pclk);
         if (!presetn) break;
+
+        // The APB side takes the transfer here. Once the crossing has been measured,
+        // a STATUS.ALERT clear is handed to the model with the edge at which it acts
+        // on the alert.
+        if (waited == 0 && model != null) begin
+          apb_taken_edge = model.edge_count;
+          if (write && clear_latency > 0 && {address[11:2], 2'b00} == ADDR_STATUS && data[0])
+            model.schedule_clear(apb_taken_edge + clear_latency);
+        end
         if (pready === 1'b1) begin
           read_data = prdata;
           error = pslverr;
@@ -557,7 +586,7 @@ module kandy_tb;
       end
       if (error !== model.unmapped(address))
         fail($sformatf("write of %h: pslverr %b", address, error));
-      if (!error) model.write(address, data);
+      if (!error) model.write(address, (status && clear_latency > 0) ? data & ~32'h1 : data);
       if (status) begin
         repeat (2) @(posedge clk);
         status_write_busy = 1'b0;
@@ -598,6 +627,7 @@ module kandy_tb;
       reg_check(ADDR_FLAGGED_GAPS);
       reg_check(ADDR_DROPPED_REPORTS);
       reg_check(ADDR_REPORTS);
+      reg_check(ADDR_ALERT_BIN);
     endtask
 
     task automatic check_status_and_counters();
@@ -606,6 +636,17 @@ module kandy_tb;
       reg_check(ADDR_FLAGGED_GAPS);
       reg_check(ADDR_DROPPED_REPORTS);
       reg_check(ADDR_REPORTS);
+      reg_check(ADDR_ALERT_BIN);
+    endtask
+
+    // An ALERT_BIN read against the model and against a figure worked out by hand
+    task automatic check_alert_bin(logic [31:0] hand_value);
+      logic [31:0] read_data;
+      reg_read(ADDR_ALERT_BIN, read_data);
+      if (read_data !== hand_value)
+        fail($sformatf("ALERT_BIN reads %h, hand figure %h", read_data, hand_value));
+      if (model.read(ADDR_ALERT_BIN) !== hand_value)
+        fail($sformatf("model's ALERT_BIN is %h, hand figure %h", model.read(ADDR_ALERT_BIN), hand_value));
     endtask
 
     // ---------------------------------------------------------------------------
@@ -690,6 +731,8 @@ module kandy_tb;
     int idle_inside_percent = 0;
     int strong_last_beat = 0;
     int unsigned ramp_seed = 1;
+    int gap_frame = 0;
+    int pattern_hits [BINS];
 
     function automatic logic [31:0] sample(int in_phase, int quadrature);
       if (in_phase > 32767) in_phase = 32767;
@@ -748,6 +791,17 @@ module kandy_tb;
       frame_data[censor_bin] = sample(30000, 30000);
     endfunction
 
+    // Censor references with pulses placed by hand. Bin b is pulsed in the first
+    // pattern_hits[b] frames of the gap, so with RANK 0 its hit count is exactly that.
+    function automatic void make_pattern_frame();
+      for (int b = 0; b < BINS; b++)
+        frame_data[b] = (gap_frame < pattern_hits[b]) ? sample(30000, 30000) : sample(1092, 24);
+    endfunction
+
+    function automatic void clear_pattern();
+      for (int b = 0; b < BINS; b++) pattern_hits[b] = 0;
+    endfunction
+
     function automatic void make_quiet_frame();
       int level;
       level = random_range(500, 1500);
@@ -781,6 +835,7 @@ module kandy_tb;
         KIND_CENSOR: make_censor_frame();
         KIND_QUIET: make_quiet_frame();
         KIND_RAMP: make_ramp_frame();
+        KIND_PATTERN: make_pattern_frame();
         KIND_MARKED: begin
           make_quiet_frame();
           frame_data[marked_bin] = sample(30000, -30000);
@@ -805,6 +860,7 @@ module kandy_tb;
           order[swap_with] = temporary;
         end
         for (int c = 0; c < 4; c++) begin
+          gap_frame = 4 * f + c;
           make_frame();
           if (frame_kind == KIND_EDGES) strong_last_beat = 1 - strong_last_beat;
           send_frame(order[c], f == 0 && c == 0, f == frames_per_chain - 1 && c == 3);
@@ -889,7 +945,7 @@ module kandy_tb;
       drive_rst_n = 1'b1;
       wait_pclk(6);
       apb_transfer(1'b0, ADDR_ID, 32'h0, id, error, completed);
-      if (!completed || error || id[31:8] !== 24'h4B5301)
+      if (!completed || error || id[31:8] !== {16'h4B53, VERSION})
         fail($sformatf("ID reads %h", id));
       ref_bins = int'(id[7:0]);
       if (ref_bins < 12 || ref_bins > 24 || ref_bins % 2 != 0) begin
@@ -971,43 +1027,187 @@ module kandy_tb;
     endtask
 
     // The worked example of the specification, checked by hand as well
-    task automatic check_censor_report(int bin);
+    task automatic check_censor_report(int bin, int shown_count);
       logic [63:0] expected;
       for (int a = 0; a < WORDS; a++) begin
         expected = 64'h3080_3080_3080_3080;
-        if (a == bin / 4) expected[16 * (bin % 4) +: 16] = 16'h3084;
+        if (a == bin / 4) expected[16 * (bin % 4) +: 16] = 16'h3080 | 16'(shown_count);
         if (received_report[a] !== expected)
           fail($sformatf("censor example: word %0d is %h, hand figure %h", a, received_report[a], expected));
       end
     endtask
 
-    task automatic test_censor();
+    // A censor gap with its pulse in every frame, so the bin's count is 4F
+    task automatic censor_gap(int bin, bit first, int idle_between);
       int received;
+      int frames;
+      frames = 1 << model.frames_log2;
+      frame_kind = KIND_CENSOR;
+      censor_bin = bin;
+      received = reports_received;
+      if (first) send_gap(frames, idle_between);
+      else gap_after(frames, GAP_SPACING, idle_between);
+      drain();
+      if (reports_received != received + 1) fail("censor example: no report");
+      check_censor_report(bin, (4 * frames > 15) ? 15 : 4 * frames);
+    endtask
+
+    task automatic pattern_gap();
+      frame_kind = KIND_PATTERN;
+      gap_after(1 << model.frames_log2, GAP_SPACING, 2);
+    endtask
+
+    // Alert timing, measured once at radar_alert. The rise after the first alerting pass
+    // since a clear gives the edges from a word's pass slot (t_e + 16 + a) to the alert,
+    // which the pass pipeline keeps within 7. A clear with no pass running gives the
+    // edges from the APB side taking the write to the alert's fall. The write reaches
+    // the core 2 or 3 edges after it is taken, and we allow 2 more for the register file
+    // to perform it and the report unit to register the clear.
+    task automatic measure_alert_timing();
+      longint taken_to_fall;
+      if (model.alert_rise_edge < 0 || alert_rise_edge < 0) begin
+        fail("no alert rise to measure");
+        return;
+      end
+      model.alert_lag = int'(alert_rise_edge - model.alert_rise_edge);
+      if (model.alert_lag < 0 || model.alert_lag > 7)
+        fail($sformatf("radar_alert rose %0d edges after its word's pass slot", model.alert_lag));
+      reg_write(ADDR_STATUS, 32'h1);
+      taken_to_fall = alert_fall_edge - apb_taken_edge;
+      if (taken_to_fall < 2 || taken_to_fall > 5) begin
+        fail($sformatf("radar_alert fell %0d edges after the APB side took the STATUS.ALERT clear",
+                       taken_to_fall));
+        return;
+      end
+      clear_latency = int'(taken_to_fall);
+      alert_exact = 1'b1;
+      $display("radar_alert rises %0d edges after its word's pass slot and falls %0d edges after a clear is taken",
+               model.alert_lag, clear_latency);
+    endtask
+
+    // A STATUS.ALERT clear that acts on the alert at one of the ten edges up to `target`.
+    // Just after a pclk edge the transfer is taken two pclk edges on, 19 clk edges
+    // after the last one seen.
+    task automatic clear_alert_near(longint target);
+      logic [31:0] read_data;
+      bit error;
+      bit completed;
+      while (apb_busy) @(posedge pclk);
+      apb_busy = 1'b1;
+      wait_pclk(1);
+      while (model.edge_count + 19 + clear_latency < target - 9) wait_pclk(1);
+      apb_transfer(1'b1, ADDR_STATUS, 32'h1, read_data, error, completed);
+      apb_busy = 1'b0;
+      if (!completed || error) fail("timed STATUS.ALERT clear failed");
+      if (apb_taken_edge + clear_latency > target || apb_taken_edge + clear_latency < target - 9)
+        fail($sformatf("timed clear acted at edge %0d, outside %0d to %0d",
+                       apb_taken_edge + clear_latency, target - 9, target));
+    endtask
+
+    // Pass slot of word a after the last gap end, in the model's edges
+    function automatic longint word_edge(int address);
+      return model.last_gap_end + DECISION_DELAY + longint'(model.alert_lag) + longint'(address);
+    endfunction
+
+    task automatic test_censor();
+      int meetings;
+      longint met_word;
       strict_writes = 1'b1;
       for (int i = 0; i < 32; i++) reg_write(ADDR_GAIN + 12'(4 * i), 32'd1024);
       reg_write(ADDR_OFFSET, 32'h0C00);
       reg_write(ADDR_FRAMES, 32'd0);
+      reg_write(ADDR_ALERT_LEVEL, 32'd4);
       stream_sync();
       idle_until(core_rise_edge + 148);
-      frame_kind = KIND_CENSOR;
-      censor_bin = 201;
-      received = reports_received;
-      send_gap(1, 2);
+
+      // First pass after a core reset, with the report stream idle. The only alerting
+      // bin is lane 3 of word 120 (bin 483, count 4).
+      censor_gap(483, 1'b1, 2);
+      check_alert_bin(32'h0000_89E3);
+      measure_alert_timing();
+      check_alert_bin(32'h0);
+
+      // The first alerting pass since a clear is captured, a later one is not
+      censor_gap(201, 1'b0, 0);
+      check_alert_bin(32'h0000_88C9);
+      censor_gap(0, 1'b0, 2);
+      check_alert_bin(32'h0000_88C9);
+      reg_write(ADDR_STATUS, 32'h1);
+      censor_gap(510, 1'b0, 2);
+      check_alert_bin(32'h0000_89FE);
+      check_status_and_counters();
+
+      // Bin 511 hit 16 times at F = 4: every field is non-zero
+      reg_write(ADDR_STATUS, 32'h1);
+      reg_write(ADDR_FRAMES, 32'd2);
+      stream_sync();
+      censor_gap(511, 1'b0, 2);
+      check_alert_bin(32'h0000_9FFF);
+      reg_write(ADDR_ALERT_BIN, 32'hFFFF_FFFF);
+      reg_write(ADDR_ALERT_BIN + 12'h1, 32'h0);
+      check_alert_bin(32'h0000_9FFF);
+      reg_check(ADDR_STATUS);
+
+      // Word 90 has hits in every lane and alerts from lane 1. Word 100 alerts later.
+      reg_write(ADDR_STATUS, 32'h1);
+      reg_write(ADDR_FRAMES, 32'd0);
+      reg_write(ADDR_RANK, 32'd0);
+      reg_write(ADDR_ALERT_LEVEL, 32'd2);
+      stream_sync();
+      clear_pattern();
+      pattern_hits[360] = 1;
+      pattern_hits[361] = 2;
+      pattern_hits[362] = 4;
+      pattern_hits[363] = 3;
+      pattern_hits[400] = 4;
+      pattern_gap();
       drain();
-      if (reports_received != received + 1) fail("censor example: no report");
-      check_censor_report(censor_bin);
-      censor_bin = 0;
-      received = reports_received;
-      gap_after(1, GAP_SPACING, 0);
+      check_alert_bin(32'h0000_8569);
+
+      // A clear in mid-pass before the only alerting word (word 100)
+      clear_pattern();
+      pattern_hits[402] = 3;
+      pattern_gap();
+      clear_alert_near(word_edge(40));
       drain();
-      if (reports_received != received + 1) fail("censor example: no report");
-      check_censor_report(censor_bin);
-      censor_bin = 510;
-      received = reports_received;
-      gap_after(1, GAP_SPACING, 2);
+      if (model.alert_rise_edge != word_edge(100)) fail("clear case: the alert did not rise at word 100");
+      check_alert_bin(32'h0000_8792);
+
+      // A clear in mid-pass after word 20 set the alert; word 100 sets it again
+      reg_write(ADDR_STATUS, 32'h1);
+      clear_pattern();
+      pattern_hits[81] = 2;
+      pattern_hits[403] = 4;
+      pattern_gap();
+      clear_alert_near(word_edge(60));
       drain();
-      if (reports_received != received + 1) fail("censor example: no report");
-      check_censor_report(censor_bin);
+      if (model.alert_rise_edge != word_edge(100)) fail("clear case: the alert did not rise again at word 100");
+      check_alert_bin(32'h0000_8993);
+
+      // A clear in mid-pass after the last alerting word (word 10) leaves both at zero
+      clear_pattern();
+      pattern_hits[41] = 2;
+      pattern_gap();
+      clear_alert_near(word_edge(60));
+      drain();
+      check_alert_bin(32'h0);
+      reg_check(ADDR_STATUS);
+
+      // A set that meets a clear wins and captures, with the alert already set by word 5.
+      // Words 40 to 59 all alert, each from lane w mod 4 with count 2 + w mod 3.
+      for (int target = 45; target <= 55; target += 10) begin
+        clear_pattern();
+        pattern_hits[22] = 2;
+        for (int w = 40; w < 60; w++) pattern_hits[4 * w + w % 4] = 2 + w % 3;
+        pattern_gap();
+        meetings = model.set_clear_meetings;
+        clear_alert_near(word_edge(target));
+        drain();
+        met_word = apb_taken_edge + clear_latency - word_edge(0);
+        if (model.set_clear_meetings != meetings + 1) fail("set and clear case: the clear met no set");
+        check_alert_bin(32'h8000 | 32'((2 + met_word % 3) << 9) | 32'(4 * met_word + met_word % 4));
+        reg_check(ADDR_STATUS);
+      end
       check_status_and_counters();
     endtask
 
@@ -1232,14 +1432,22 @@ module kandy_tb;
       drain();
       check_status_and_counters();
 
-      // Both buffers full: the third report is dropped
+      // Both buffers full: the third report is dropped. Its pass is the first to alert,
+      // and ALERT_BIN still takes its marked bin.
       set_tready(1'b0);
       stream_sync();
       gap_after(1, GAP_SPACING, 2);
       gap_after(1, GAP_SPACING, 2);
+      reg_write(ADDR_ALERT_LEVEL, 32'd4);
+      stream_sync();
+      frame_kind = KIND_MARKED;
+      marked_bin = 299;
       gap_after(1, GAP_SPACING, 2);
+      frame_kind = KIND_NOISE;
       idle_until(gap_end_edge + 400);
       if (model.dropped_reports == 0) fail("backpressure case did not drop a report in the model");
+      if (!model.alert || model.alert_bin != 9'(marked_bin))
+        fail("backpressure case: the dropped report's pass did not alert from the marked bin in the model");
       check_status_and_counters();
       set_tready(1'b1);
       drain();
@@ -1255,7 +1463,7 @@ module kandy_tb;
       longint pass_start;
       longint held_done;
       int index;
-      int unmapped [8] = '{12'h02C, 12'h030, 12'h0FC, 12'h180, 12'h1FC, 12'h400, 12'h800, 12'hFFC};
+      int unmapped [8] = '{12'h030, 12'h034, 12'h0FC, 12'h180, 12'h1FC, 12'h400, 12'h800, 12'hFFC};
       strict_writes = 1'b0;
 
       // Reset values
@@ -1269,6 +1477,7 @@ module kandy_tb;
         reg_write(12'(unmapped[i]), 32'hFFFF_FFFF);
       end
       reg_write(ADDR_ID, 32'h0);
+      reg_write(ADDR_ALERT_BIN, 32'hFFFF_FFFF);
       check_all_registers();
 
       // Fields, reserved bits and paddr[1:0]
@@ -1323,6 +1532,29 @@ module kandy_tb;
       reg_write(ADDR_FLAGGED_GAPS, 32'h0);
       check_all_registers();
 
+      // ALERT_BIN with bin 341 (lane 1 of word 85) hit 8 times at F = 2. Writes of any
+      // value, STATUS.ALERT's bit included, change nothing.
+      reg_write(ADDR_ALERT_LEVEL, 32'd3);
+      reg_write(ADDR_FRAMES, 32'd1);
+      stream_sync();
+      frame_kind = KIND_MARKED;
+      marked_bin = 341;
+      gap_after(2, GAP_SPACING, 2);
+      frame_kind = KIND_NOISE;
+      check_quiet();
+      if (model.alert_bin != 9'd341) fail("ALERT_BIN case: the model did not capture bin 341");
+      check_alert_bin(32'h0000_9155);
+      reg_write(ADDR_ALERT_BIN, 32'hFFFF_FFFF);
+      reg_write(ADDR_ALERT_BIN + 12'h3, 32'h0000_0001);
+      reg_write(ADDR_ALERT_BIN, 32'h0);
+      check_alert_bin(32'h0000_9155);
+      reg_check(ADDR_ALERT_BIN + 12'h2);
+      reg_check(ADDR_STATUS);
+      reg_write(ADDR_STATUS, 32'h1);
+      check_alert_bin(32'h0);
+      reg_write(ADDR_ALERT_LEVEL, 32'd8);
+      reg_write(ADDR_FRAMES, 32'd0);
+
       // Held GAIN write: pready only after the pass, which uses the old value.
       // Every bin has the same variance here, so one table entry serves the pass.
       stream_sync();
@@ -1664,6 +1896,38 @@ module kandy_tb;
       if (model.dropped_gaps != 1) fail($sformatf("model counts %0d dropped gaps, expected 1", model.dropped_gaps));
       check_quiet();
       check_all_registers();
+
+      // ALERT_BIN set by a marked bin, then a core reset during the next pass zeroes it
+      reg_write(ADDR_STATUS, 32'h1);
+      reg_write(ADDR_ALERT_LEVEL, 32'd4);
+      reg_write(ADDR_FRAMES, 32'd0);
+      stream_sync();
+      frame_kind = KIND_MARKED;
+      marked_bin = 226;
+      gap_after(1, GAP_SPACING, 2);
+      check_quiet();
+      if (model.alert_bin != 9'd226) fail("reset case: the model did not capture bin 226");
+      check_alert_bin(32'h0000_88E2);
+      marked_bin = 14;
+      gap_after(1, GAP_SPACING, 2);
+      idle_until(gap_end_edge + 60);
+      core_reset();
+      frame_kind = KIND_NOISE;
+      access_after_release(1'b0, ADDR_ALERT_BIN, 32'h0, 5, read_data, error, completed);
+      expect_normal_read("ALERT_BIN read at pclk edge 5 after rst_n", ADDR_ALERT_BIN, error, completed, read_data);
+      check_all_registers();
+
+      // With the report stream idle since that reset, the only alerting bin is lane 3
+      // of word 120
+      reg_write(ADDR_ALERT_LEVEL, 32'd4);
+      stream_sync();
+      idle_until(core_rise_edge + FIRST_GAP_EDGE + 10);
+      frame_kind = KIND_CENSOR;
+      censor_bin = 483;
+      send_gap(1, 2);
+      frame_kind = KIND_NOISE;
+      check_quiet();
+      check_alert_bin(32'h0000_89E3);
     endtask
 
     // A reset asserted in pclk cycle k of a write to OFFSET
@@ -1784,6 +2048,31 @@ module kandy_tb;
         gap_after_core_reset(300);
       end
 
+      // presetn during a pass whose word 40 captures ALERT_BIN while presetn is low,
+      // then during a pass that finds the alert set
+      reg_write(ADDR_STATUS, 32'h1);
+      reg_write(ADDR_ALERT_LEVEL, 32'd4);
+      reg_write(ADDR_FRAMES, 32'd0);
+      stream_sync();
+      frame_kind = KIND_CENSOR;
+      censor_bin = 161;
+      gap_after(1, GAP_SPACING, 2);
+      idle_until(gap_end_edge + 30);
+      apb_reset();
+      access_after_release(1'b0, ADDR_ALERT_BIN, 32'h0, 6, read_data, error, completed);
+      expect_normal_read("ALERT_BIN read after presetn", ADDR_ALERT_BIN, error, completed, read_data);
+      check_quiet();
+      if (model.alert_bin != 9'd161) fail("presetn case: the model did not capture bin 161");
+      check_alert_bin(32'h0000_88A1);
+      censor_bin = 6;
+      gap_after(1, GAP_SPACING, 2);
+      idle_until(gap_end_edge + 30);
+      apb_reset();
+      frame_kind = KIND_NOISE;
+      check_quiet();
+      check_alert_bin(32'h0000_88A1);
+      first_transfer(RELEASE_APB, 1'b0, 1'b0, ADDR_ALERT_BIN, 32'h0);
+
       // First transfer after presetn alone, both at one edge, and each order
       first_transfer(RELEASE_APB, 1'b0, 1'b0, ADDR_OFFSET, 32'h0);
       first_transfer(RELEASE_APB, 1'b0, 1'b1, ADDR_RANK, 32'(random_range(0, 31)));
