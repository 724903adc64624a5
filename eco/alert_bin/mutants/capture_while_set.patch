deliberate test bug: every alerting word is captured, also with the alert already set

diff --git a/rtl/kandy_report.sv b/rtl/kandy_report.sv
index 21ab2c0..a7a9cf8 100644
--- a/rtl/kandy_report.sv
+++ b/rtl/kandy_report.sv
@@ -250,7 +250,7 @@ module kandy_report (
   always_ff @(posedge gated_clk)
     if (reset)
       alert_bin <= 13'd0;
-    else if (alert_set && (!radar_alert || alert_clear))
+    else if (alert_set)
       alert_bin <= alert_candidate;
     else if (alert_clear)
       alert_bin <= 13'd0;
