deliberate test bug: s_axi_rdata is reloaded in every cycle in which an R response waits
(planted in the patched copy under build/eco/src that make eco-copy makes)

--- a/build/eco/src/rtl/tgen_regs.sv
+++ b/build/eco/src/rtl/tgen_regs.sv
@@ -153,6 +153,8 @@
         rdata_q  <= read_data;
       end else if (s_axi_rready) begin
         rvalid_q <= 1'b0;
+      end else begin
+        rdata_q  <= read_data;
       end
     end
 
