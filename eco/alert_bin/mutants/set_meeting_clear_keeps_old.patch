deliberate test bug: a set that meets a clear keeps the old ALERT_BIN

diff --git a/rtl/kandy_report.sv b/rtl/kandy_report.sv
index 21ab2c0..ea2ddc4 100644
--- a/rtl/kandy_report.sv
+++ b/rtl/kandy_report.sv
@@ -250,9 +250,9 @@ module kandy_report (
   always_ff @(posedge gated_clk)
     if (reset)
       alert_bin <= 13'd0;
-    else if (alert_set && (!radar_alert || alert_clear))
+    else if (alert_set && !radar_alert)
       alert_bin <= alert_candidate;
-    else if (alert_clear)
+    else if (alert_clear && !alert_set)
       alert_bin <= 13'd0;
 
 endmodule
