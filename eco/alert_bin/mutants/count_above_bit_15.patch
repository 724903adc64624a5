deliberate test bug: the count is placed in bits 19:16

diff --git a/rtl/kandy_regs.sv b/rtl/kandy_regs.sv
index 7c4806d..0480ad2 100644
--- a/rtl/kandy_regs.sv
+++ b/rtl/kandy_regs.sv
@@ -195,7 +195,7 @@ module kandy_regs #(
       WORD_FLAGGED_GAPS,
       WORD_DROPPED_REPORTS,
       WORD_REPORTS:         read_value[15:0] = counter[counter_index];
-      WORD_ALERT_BIN:       read_value[15:0] = {radar_alert, 2'd0, alert_bin};
+      WORD_ALERT_BIN:       read_value[19:0] = {alert_bin[12:9], radar_alert, 6'd0, alert_bin[8:0]};
       default:
         if (is_gain)
           read_value[10:0] = gain[gain_index];
