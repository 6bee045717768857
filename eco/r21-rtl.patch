--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -99,7 +99,7 @@
 reg         hold_write;
 wire        hold_clk;
 
-wire access_start = apb_psel & ~pready_q & (state == IDLE);
+wire access_start = apb_psel & apb_penable & ~pready_q & (state == IDLE);
 wire id_access    = apb_paddr[11:2] == 10'd0;
 wire core_turn    = (access_start & ~id_access) | (state == WAIT_ACK_LOW);
 wire start        = ~apb_reset & core_turn & ~core_reset_apb & ~ack_apb;
