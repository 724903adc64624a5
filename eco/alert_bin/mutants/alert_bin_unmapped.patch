deliberate test bug: ALERT_BIN is left out of the map and answers with pslverr

diff --git a/rtl/kandy_regs.sv b/rtl/kandy_regs.sv
index 7c4806d..aae1074 100644
--- a/rtl/kandy_regs.sv
+++ b/rtl/kandy_regs.sv
@@ -110,7 +110,7 @@ module kandy_regs #(
   assign is_gain = access_word[9:5] == WORD_GAIN_BLOCK;
   assign gain_index = access_word[4:0];
   assign is_held = is_gain | (access_word == WORD_PROCESS_NOISE);
-  assign is_mapped = is_gain | (access_word <= WORD_ALERT_BIN);
+  assign is_mapped = is_gain | (access_word <= WORD_REPORTS);
 
   // Write values, saturated
   assign rank_value = access_data[4:0] > RANK_MAX ? RANK_MAX : access_data[4:0];
