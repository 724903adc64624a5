deliberate test bug: ID still reads version 1

diff --git a/rtl/kandy_regs.sv b/rtl/kandy_regs.sv
index 7c4806d..9da1eb8 100644
--- a/rtl/kandy_regs.sv
+++ b/rtl/kandy_regs.sv
@@ -52,7 +52,7 @@ module kandy_regs #(
   localparam logic [9:0] WORD_ALERT_BIN       = 10'h00B;
   localparam logic [4:0] WORD_GAIN_BLOCK      = 5'b00010;   // GAIN[i] at words 0x40 + i
 
-  localparam logic [31:0] ID_VALUE   = {16'h4B53, 8'h02, 8'(REF_BINS)};
+  localparam logic [31:0] ID_VALUE   = {16'h4B53, 8'h01, 8'(REF_BINS)};
   localparam logic [4:0]  RANK_MAX   = 5'(REF_BINS - 1);
   localparam logic [4:0]  RANK_RESET = 5'(3 * REF_BINS / 4);
   localparam logic [10:0] GAIN_MAX   = 11'd1024;
