deliberate test bug: a clear leaves ALERT_BIN as it was

diff --git a/rtl/kandy_report.sv b/rtl/kandy_report.sv
index 21ab2c0..20dbb11 100644
--- a/rtl/kandy_report.sv
+++ b/rtl/kandy_report.sv
@@ -252,7 +252,5 @@ module kandy_report (
       alert_bin <= 13'd0;
     else if (alert_set && (!radar_alert || alert_clear))
       alert_bin <= alert_candidate;
-    else if (alert_clear)
-      alert_bin <= 13'd0;
 
 endmodule
