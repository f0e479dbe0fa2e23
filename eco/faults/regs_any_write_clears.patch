deliberate test bug: release 1.5's clear rule, where any accepted write to a counter clears it whatever its data and strobes
(planted in the patched copy under build/eco/src that make eco-copy makes)

--- a/build/eco/src/rtl/tgen_regs.sv
+++ b/build/eco/src/rtl/tgen_regs.sv
@@ -102,8 +102,8 @@
       clear_underrun   <= 1'b0;
       clear_saturation <= 1'b0;
     end else begin
-      clear_underrun   <= awready_q & core_up & (write_word == UNDERRUN_COUNT) & s_axi_wstrb[0] & s_axi_wdata[0];
-      clear_saturation <= awready_q & core_up & (write_word == SATURATION_COUNT) & s_axi_wstrb[0] & s_axi_wdata[0];
+      clear_underrun   <= awready_q & core_up & (write_word == UNDERRUN_COUNT);
+      clear_saturation <= awready_q & core_up & (write_word == SATURATION_COUNT);
     end
 
   assign s_axi_awready = awready_q & rst_n;
