deliberate test bug: a write is accepted while its B response waits
(planted in the patched copy under build/eco/src that make eco-copy makes)

--- a/build/eco/src/rtl/tgen_regs.sv
+++ b/build/eco/src/rtl/tgen_regs.sv
@@ -71,7 +71,7 @@
       bvalid_q  <= 1'b0;
       bresp_q   <= OKAY;
     end else begin
-      awready_q <= s_axi_awvalid & s_axi_wvalid & ~bvalid_q & ~awready_q;
+      awready_q <= s_axi_awvalid & s_axi_wvalid & ~awready_q;
       if (awready_q) begin
         bvalid_q <= 1'b1;
         bresp_q  <= write_okay ? OKAY : SLVERR;
