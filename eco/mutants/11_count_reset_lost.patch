diff -ruN a/rtl/port/port_cmpl.v b/rtl/port/port_cmpl.v
--- a/rtl/port/port_cmpl.v
+++ b/rtl/port/port_cmpl.v
@@ -77,7 +77,7 @@
 
     always @(posedge clk) begin
         if (!rst_n) begin
-            drop_count <= 6'd0;
+            drop_count <= drop_count;
         end else if (drop) begin
             if (drop_count != 6'd63) begin
                 drop_count <= drop_count + 6'd1;
