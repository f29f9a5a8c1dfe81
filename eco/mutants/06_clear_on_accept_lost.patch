diff -ruN a/rtl/port/port_cmpl.v b/rtl/port/port_cmpl.v
--- a/rtl/port/port_cmpl.v
+++ b/rtl/port/port_cmpl.v
@@ -82,7 +82,7 @@
             if (drop_count != 6'd63) begin
                 drop_count <= drop_count + 6'd1;
             end
-        end else if (accept) begin
+        end else if (1'b0) begin
             drop_count <= 6'd0;
         end
     end
