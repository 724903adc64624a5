deliberate test bug: ALERT_BIN is not zeroed by a core reset

diff --git a/rtl/kandy_report.sv b/rtl/kandy_report.sv
index 21ab2c0..a1004f0 100644
--- a/rtl/kandy_report.sv
+++ b/rtl/kandy_report.sv
@@ -248,9 +248,7 @@ module kandy_report (
   // The bin of the first alert since the last clear. A set in the cycle of a clear is
   // captured, as the alert itself is set again.
   always_ff @(posedge gated_clk)
-    if (reset)
-      alert_bin <= 13'd0;
-    else if (alert_set && (!radar_alert || alert_clear))
+    if (alert_set && (!radar_alert || alert_clear))
       alert_bin <= alert_candidate;
     else if (alert_clear)
       alert_bin <= 13'd0;
