deliberate test bug: the word address is taken a stage early, from the next word

diff --git a/rtl/kandy_tracker.sv b/rtl/kandy_tracker.sv
index 59708a2..773cce8 100644
--- a/rtl/kandy_tracker.sv
+++ b/rtl/kandy_tracker.sv
@@ -282,6 +282,6 @@ module kandy_tracker (
   assign report_write_address = result_address;
   assign report_last_written = report_write_enable && (result_address == 7'd127);
   assign alert_set = result_alert;
-  assign alert_candidate = {report_write_data[16*result_lane +: 4], result_address, result_lane};
+  assign alert_candidate = {report_write_data[16*result_lane +: 4], product_address, result_lane};
 
 endmodule
