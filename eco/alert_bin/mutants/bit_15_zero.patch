deliberate test bug: bit 15 of ALERT_BIN reads 0 instead of radar_alert

diff --git a/rtl/kandy_regs.sv b/rtl/kandy_regs.sv
index 7c4806d..26375c2 100644
--- a/rtl/kandy_regs.sv
+++ b/rtl/kandy_regs.sv
@@ -195,7 +195,7 @@ module kandy_regs #(
       WORD_FLAGGED_GAPS,
       WORD_DROPPED_REPORTS,
       WORD_REPORTS:         read_value[15:0] = counter[counter_index];
-      WORD_ALERT_BIN:       read_value[15:0] = {radar_alert, 2'd0, alert_bin};
+      WORD_ALERT_BIN:       read_value[15:0] = {1'b0, 2'd0, alert_bin};
       default:
         if (is_gain)
           read_value[10:0] = gain[gain_index];
