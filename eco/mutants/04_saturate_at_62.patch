diff -ruN a/rtl/port/port_cmpl.v b/rtl/port/port_cmpl.v
--- a/rtl/port/port_cmpl.v
+++ b/rtl/port/port_cmpl.v
@@ -79,7 +79,7 @@
         if (!rst_n) begin
             drop_count <= 6'd0;
         end else if (drop) begin
-            if (drop_count != 6'd63) begin
+            if (drop_count != 6'd62) begin
                 drop_count <= drop_count + 6'd1;
             end
         end else if (accept) begin
