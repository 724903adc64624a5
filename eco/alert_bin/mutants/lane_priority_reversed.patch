deliberate test bug: the highest alerting lane of a word is named instead of the lowest

diff --git a/rtl/kandy_tracker.sv b/rtl/kandy_tracker.sv
index 59708a2..33272f2 100644
--- a/rtl/kandy_tracker.sv
+++ b/rtl/kandy_tracker.sv
@@ -124,8 +124,8 @@ module kandy_tracker (
 
   // lowest alerting lane, carried on this gate so that it is valid with result_alert
   always_comb begin
-    first_lane = 2'd3;
-    for (int k = 2; k >= 0; k--)
+    first_lane = 2'd0;
+    for (int k = 1; k <= 3; k++)
       if (lane_alert[k])
         first_lane = 2'(k);
   end
