diff -ruN a/rtl/port/port_cmpl.v b/rtl/port/port_cmpl.v
--- a/rtl/port/port_cmpl.v
+++ b/rtl/port/port_cmpl.v
@@ -80,7 +80,7 @@
             drop_count <= 6'd0;
         end else if (drop) begin
             if (drop_count != 6'd63) begin
-                drop_count <= drop_count + 6'd1;
+                drop_count <= drop_count + 6'd0;
             end
         end else if (accept) begin
             drop_count <= 6'd0;
