ALERT_BIN register, version 1.1: RTL changes against release 1.0

diff --git a/rtl/kandy_regs.sv b/rtl/kandy_regs.sv
index 3f53fef..7c4806d 100644
--- a/rtl/kandy_regs.sv
+++ b/rtl/kandy_regs.sv
@@ -26,6 +26,7 @@ module kandy_regs #(
   input  logic             report_stored,
   input  logic             init_done,
   input  logic             radar_alert,
+  input  logic [12:0]      alert_bin,
 
   output logic [4:0]       rank_setting,
   output logic [15:0]      offset_setting,
@@ -48,9 +49,10 @@ module kandy_regs #(
   localparam logic [9:0] WORD_FLAGGED_GAPS    = 10'h008;
   localparam logic [9:0] WORD_DROPPED_REPORTS = 10'h009;
   localparam logic [9:0] WORD_REPORTS         = 10'h00A;
+  localparam logic [9:0] WORD_ALERT_BIN       = 10'h00B;
   localparam logic [4:0] WORD_GAIN_BLOCK      = 5'b00010;   // GAIN[i] at words 0x40 + i
 
-  localparam logic [31:0] ID_VALUE   = {16'h4B53, 8'h01, 8'(REF_BINS)};
+  localparam logic [31:0] ID_VALUE   = {16'h4B53, 8'h02, 8'(REF_BINS)};
   localparam logic [4:0]  RANK_MAX   = 5'(REF_BINS - 1);
   localparam logic [4:0]  RANK_RESET = 5'(3 * REF_BINS / 4);
   localparam logic [10:0] GAIN_MAX   = 11'd1024;
@@ -108,7 +110,7 @@ module kandy_regs #(
   assign is_gain = access_word[9:5] == WORD_GAIN_BLOCK;
   assign gain_index = access_word[4:0];
   assign is_held = is_gain | (access_word == WORD_PROCESS_NOISE);
-  assign is_mapped = is_gain | (access_word <= WORD_REPORTS);
+  assign is_mapped = is_gain | (access_word <= WORD_ALERT_BIN);
 
   // Write values, saturated
   assign rank_value = access_data[4:0] > RANK_MAX ? RANK_MAX : access_data[4:0];
@@ -193,6 +195,7 @@ module kandy_regs #(
       WORD_FLAGGED_GAPS,
       WORD_DROPPED_REPORTS,
       WORD_REPORTS:         read_value[15:0] = counter[counter_index];
+      WORD_ALERT_BIN:       read_value[15:0] = {radar_alert, 2'd0, alert_bin};
       default:
         if (is_gain)
           read_value[10:0] = gain[gain_index];
diff --git a/rtl/kandy_report.sv b/rtl/kandy_report.sv
index 15310e3..21ab2c0 100644
--- a/rtl/kandy_report.sv
+++ b/rtl/kandy_report.sv
@@ -18,7 +18,9 @@ module kandy_report (
 
   input  logic        alert_set,
   input  logic        alert_clear,
+  input  logic [12:0] alert_candidate,
   output logic        radar_alert,
+  output logic [12:0] alert_bin,
 
   output logic        report_dropped,
   output logic        report_stored,
@@ -243,4 +245,14 @@ module kandy_report (
     else if (alert_clear)
       radar_alert <= 1'b0;
 
+  // The bin of the first alert since the last clear. A set in the cycle of a clear is
+  // captured, as the alert itself is set again.
+  always_ff @(posedge gated_clk)
+    if (reset)
+      alert_bin <= 13'd0;
+    else if (alert_set && (!radar_alert || alert_clear))
+      alert_bin <= alert_candidate;
+    else if (alert_clear)
+      alert_bin <= 13'd0;
+
 endmodule
diff --git a/rtl/kandy_sse.sv b/rtl/kandy_sse.sv
index 7e6ad25..daa08e1 100644
--- a/rtl/kandy_sse.sv
+++ b/rtl/kandy_sse.sv
@@ -257,6 +257,7 @@ module kandy_sse #(
   logic [63:0] report_write_data;
   logic        report_last_written;
   logic        alert_set;
+  logic [12:0] alert_candidate;
 
   kandy_tracker u_tracker (
     .clk                  (clk),
@@ -277,7 +278,8 @@ module kandy_sse #(
     .report_write_address (report_write_address),
     .report_write_data    (report_write_data),
     .report_last_written  (report_last_written),
-    .alert_set            (alert_set)
+    .alert_set            (alert_set),
+    .alert_candidate      (alert_candidate)
   );
 
   // banks, bank j holds bins 4a + j at address a
@@ -326,8 +328,9 @@ module kandy_sse #(
   );
 
   // report path
-  logic report_dropped;
-  logic report_stored;
+  logic        report_dropped;
+  logic        report_stored;
+  logic [12:0] alert_bin;
 
   kandy_report u_report (
     .clk                  (clk),
@@ -341,7 +344,9 @@ module kandy_sse #(
     .report_last_written  (report_last_written),
     .alert_set            (alert_set),
     .alert_clear          (alert_clear),
+    .alert_candidate      (alert_candidate),
     .radar_alert          (radar_alert),
+    .alert_bin            (alert_bin),
     .report_dropped       (report_dropped),
     .report_stored        (report_stored),
     .m_axis_tvalid        (m_axis_tvalid),
@@ -417,6 +422,7 @@ module kandy_sse #(
     .report_stored       (report_stored),
     .init_done           (init_done),
     .radar_alert         (radar_alert),
+    .alert_bin           (alert_bin),
     .rank_setting        (rank_setting),
     .offset_setting      (offset_setting),
     .frames_setting      (frames_setting),
diff --git a/rtl/kandy_tracker.sv b/rtl/kandy_tracker.sv
index e8217ba..59708a2 100644
--- a/rtl/kandy_tracker.sv
+++ b/rtl/kandy_tracker.sv
@@ -2,7 +2,9 @@
 // code of the bin's average, runs the Kalman update of estimate and variance, and writes
 // the whole word back with a zero sum and count, six edges after its read. A flagged gap
 // runs the same pipeline with average, gain and process noise forced to zero, so the old
-// estimate and variance go back unchanged and no report word or alert is sent.
+// estimate and variance go back unchanged and no report word or alert is sent. With an
+// alert, the word's lowest alerting lane and its count go to the report block as the
+// candidate for ALERT_BIN.
 
 module kandy_tracker (
   input  logic              clk,
@@ -27,7 +29,8 @@ module kandy_tracker (
   output logic [6:0]        report_write_address,
   output logic [63:0]       report_write_data,
   output logic              report_last_written,
-  output logic              alert_set
+  output logic              alert_set,
+  output logic [12:0]       alert_candidate
 );
 
   // leading one of a 24-bit average, in groups of four bits
@@ -87,6 +90,8 @@ module kandy_tracker (
   logic [6:0] result_address;
   logic       result_alert;
   logic [3:0] lane_alert;
+  logic [1:0] first_lane;
+  logic [1:0] result_lane;
 
   always_ff @(posedge gated_clk) begin
     if (reset) begin
@@ -117,6 +122,17 @@ module kandy_tracker (
     result_address <= product_address;
   end
 
+  // lowest alerting lane, carried on this gate so that it is valid with result_alert
+  always_comb begin
+    first_lane = 2'd3;
+    for (int k = 2; k >= 0; k--)
+      if (lane_alert[k])
+        first_lane = 2'(k);
+  end
+
+  always_ff @(posedge gated_clk)
+    result_lane <= first_lane;
+
   // A flagged gap zeroes the noise as well as the gain, so P passes through unchanged.
   logic [11:0] noise;
 
@@ -266,5 +282,6 @@ module kandy_tracker (
   assign report_write_address = result_address;
   assign report_last_written = report_write_enable && (result_address == 7'd127);
   assign alert_set = result_alert;
+  assign alert_candidate = {report_write_data[16*result_lane +: 4], result_address, result_lane};
 
 endmodule
