deliberate test bug: s_axi_bresp follows the address on the bus while a B response waits
(planted in the patched copy under build/eco/src that make eco-copy makes)

--- a/build/eco/src/rtl/tgen_regs.sv
+++ b/build/eco/src/rtl/tgen_regs.sv
@@ -77,6 +77,8 @@
         bresp_q  <= write_okay ? OKAY : SLVERR;
       end else if (s_axi_bready) begin
         bvalid_q <= 1'b0;
+      end else begin
+        bresp_q  <= write_okay ? OKAY : SLVERR;
       end
     end
 
