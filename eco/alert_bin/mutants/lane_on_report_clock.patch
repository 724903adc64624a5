deliberate test bug: the lane index is registered on the report branch's gated clock

diff --git a/rtl/kandy_report.sv b/rtl/kandy_report.sv
index 21ab2c0..167b5cd 100644
--- a/rtl/kandy_report.sv
+++ b/rtl/kandy_report.sv
@@ -247,11 +247,19 @@ module kandy_report (
 
   // The bin of the first alert since the last clear. A set in the cycle of a clear is
   // captured, as the alert itself is set again.
+  logic [1:0] candidate_lane;
+
+  always_ff @(posedge gated_clk)
+    if (reset)
+      candidate_lane <= 2'd0;
+    else
+      candidate_lane <= alert_candidate[1:0];
+
   always_ff @(posedge gated_clk)
     if (reset)
       alert_bin <= 13'd0;
     else if (alert_set && (!radar_alert || alert_clear))
-      alert_bin <= alert_candidate;
+      alert_bin <= {alert_candidate[12:2], candidate_lane};
     else if (alert_clear)
       alert_bin <= 13'd0;
 
diff --git a/rtl/kandy_tracker.sv b/rtl/kandy_tracker.sv
index 59708a2..77a5bb9 100644
--- a/rtl/kandy_tracker.sv
+++ b/rtl/kandy_tracker.sv
@@ -282,6 +282,6 @@ module kandy_tracker (
   assign report_write_address = result_address;
   assign report_last_written = report_write_enable && (result_address == 7'd127);
   assign alert_set = result_alert;
-  assign alert_candidate = {report_write_data[16*result_lane +: 4], result_address, result_lane};
+  assign alert_candidate = {report_write_data[16*result_lane +: 4], result_address, first_lane};
 
 endmodule
