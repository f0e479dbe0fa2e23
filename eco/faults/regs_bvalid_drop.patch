deliberate test bug: s_axi_bvalid falls after one cycle whether or not s_axi_bready is high
(planted in the patched copy under build/eco/src that make eco-copy makes)

--- a/build/eco/src/rtl/tgen_regs.sv
+++ b/build/eco/src/rtl/tgen_regs.sv
@@ -75,7 +75,7 @@
       if (awready_q) begin
         bvalid_q <= 1'b1;
         bresp_q  <= write_okay ? OKAY : SLVERR;
-      end else if (s_axi_bready) begin
+      end else begin
         bvalid_q <= 1'b0;
       end
     end
