# ------------------------------------------------------------------
# tests.patch  Unit bench and hand-written case of the trial
# ------------------------------------------------------------------
# The register block's unit bench expects THRESH 0xB0 after reset, and bench_smoke expects status word 0
# 0xC500000000000501. Its THRESH was written to 0x80 before the status request, so word 1 stays as it is.

--- a/tests/cases/bench_smoke/README.rst
+++ b/tests/cases/bench_smoke/README.rst
@@ -51,7 +51,7 @@
    ======  ======================  ============================================
    Word    Value                   Fields
    ======  ======================  ============================================
-   0       0xC500000000000500      type, base revision 0x05, metal revision 0x00
+   0       0xC500000000000501      type, base revision 0x05, metal revision 0x01
    1       0x0000008000000002      THRESH 0x80, CTRL 0x2
    2       0x0000040000000903      BURST_LEN 1024 (reset value), GAINS 0x903
    3       0x0000000300000064      SET_M 3, DECIM 100
--- a/tests/cases/bench_smoke/expect.hex
+++ b/tests/cases/bench_smoke/expect.hex
@@ -1,5 +1,5 @@
 30AB00000000000000
-00C500000000000500
+00C500000000000501
 000000008000000002
 000000040000000903
 000000000300000064
--- a/tests/unit/pna_regs_tb.sv
+++ b/tests/unit/pna_regs_tb.sv
@@ -180,7 +180,7 @@
 
     initial begin
         image[0] = 32'h0;
-        image[1] = 32'hC0;
+        image[1] = 32'hB0;
         image[2] = {19'd0, 5'd10, 4'd0, 4'd4};
         image[3] = 32'd1024;
         image[4] = 32'd16;
