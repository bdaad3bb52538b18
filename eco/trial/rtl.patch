# ------------------------------------------------------------------
# rtl.patch  Trial metal change of the RTL
# ------------------------------------------------------------------
# Bit 0 of the metal revision moves from its tie-low to its tie-high, so the revision reads 0x01, and THRESH
# resets to 0xB0. Applied with patch -p1 in a copy of the sources (make trial-patches, make metal-source).

--- a/rtl/pna_metal_rev.sv
+++ b/rtl/pna_metal_rev.sv
@@ -9,8 +9,8 @@
     // Each bit has a tie-high and a tie-low cell side by side, and a metal-only change joins the bit's net to the
     // other cell of its pair. The cell that the bit does not use keeps its output open.
 
-    sg13g2_tiehi u_bit0_high (.L_HI ());
-    sg13g2_tielo u_bit0_low  (.L_LO (revision[0]));
+    sg13g2_tiehi u_bit0_high (.L_HI (revision[0]));
+    sg13g2_tielo u_bit0_low  (.L_LO ());
 
     sg13g2_tiehi u_bit1_high (.L_HI ());
     sg13g2_tielo u_bit1_low  (.L_LO (revision[1]));
--- a/rtl/pna_regs.sv
+++ b/rtl/pna_regs.sv
@@ -107,7 +107,7 @@
         if (!rst_n) begin
             run        <= 1'b0;
             detect     <= 1'b0;
-            thresh     <= 8'hC0;
+            thresh     <= 8'hB0;
             kp         <= 4'd4;
             kf         <= 5'd10;
             burst_len  <= 16'd1024;
