diff -ruN a/rtl/top/top_regs.v b/rtl/top/top_regs.v
--- a/rtl/top/top_regs.v
+++ b/rtl/top/top_regs.v
@@ -38,7 +38,7 @@
     input  [3:0]  evt_cmpl_drop
 );
 
-    localparam [31:0] ID_VALUE = 32'h5453_0002;
+    localparam [31:0] ID_VALUE = 32'h5453_0003;
     localparam [31:0] STEP_FRAC_RESET = 32'h2D2D_2D2D;
 
     // Word addresses (byte address / 4)
