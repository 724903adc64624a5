deliberate test bug: a clear that meets a set zeroes ALERT_BIN instead of capturing

diff --git a/rtl/kandy_report.sv b/rtl/kandy_report.sv
index 21ab2c0..feb2d17 100644
--- a/rtl/kandy_report.sv
+++ b/rtl/kandy_report.sv
@@ -250,9 +250,9 @@ module kandy_report (
   always_ff @(posedge gated_clk)
     if (reset)
       alert_bin <= 13'd0;
-    else if (alert_set && (!radar_alert || alert_clear))
-      alert_bin <= alert_candidate;
     else if (alert_clear)
       alert_bin <= 13'd0;
+    else if (alert_set && !radar_alert)
+      alert_bin <= alert_candidate;
 
 endmodule
