# ------------------------------------------------------------------
# model.patch  Trial metal change of the reference model
# ------------------------------------------------------------------
# Metal revision 0x01 and THRESH reset 0xB0, as in rtl.patch.

--- a/model/pna_model.py
+++ b/model/pna_model.py
@@ -29,7 +29,7 @@
 
 # Revision in word 0 of a status record
 BASE_REVISION = 0x05
-METAL_REVISION = 0x00
+METAL_REVISION = 0x01
 
 # CORDIC: guard bits on x and y, fraction bits on z, arcs round(2^20 * atan(2^-i) / (2 pi))
 CORDIC_GUARD = 4
@@ -134,7 +134,7 @@
 
 CTRL, THRESH, GAINS, BURST_LEN, DECIM, SET_M, NORM, COEF_LO, COEF_HI = range(9)
 REGISTER_MASK = [0x3, 0xFF, 0x1F0F, 0xFFFF, 0x1FF, 0x7FFF, 0xFFFF003F, 0xFFFFFFFF, 0xFFFF]
-REGISTER_RESET = [0, 0xC0, (10 << 8) | 4, 1024, 16, 1, (0x8000 << 16) | 12, 0, 0]
+REGISTER_RESET = [0, 0xB0, (10 << 8) | 4, 1024, 16, 1, (0x8000 << 16) | 12, 0, 0]
 
 
 class Registers:
