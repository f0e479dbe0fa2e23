deliberate test bug: a read is accepted while its R response waits
(planted in the patched copy under build/eco/src that make eco-copy makes)

--- a/build/eco/src/rtl/tgen_regs.sv
+++ b/build/eco/src/rtl/tgen_regs.sv
@@ -146,7 +146,7 @@
       rresp_q   <= OKAY;
       rdata_q   <= '0;
     end else begin
-      arready_q <= s_axi_arvalid & ~rvalid_q & ~arready_q;
+      arready_q <= s_axi_arvalid & ~arready_q;
       if (arready_q) begin
         rvalid_q <= 1'b1;
         rresp_q  <= read_okay ? OKAY : SLVERR;
