deliberate test bug: a waiting R response loses its data while the core is not up
(planted in the patched copy under build/eco/src that make eco-copy makes)

--- a/build/eco/src/rtl/tgen_regs.sv
+++ b/build/eco/src/rtl/tgen_regs.sv
@@ -153,6 +153,8 @@
         rdata_q  <= read_data;
       end else if (s_axi_rready) begin
         rvalid_q <= 1'b0;
+      end else if (!core_up) begin
+        rdata_q  <= '0;
       end
     end
 
