diff -ruN a/rtl/port/port_cmpl.v b/rtl/port/port_cmpl.v
--- a/rtl/port/port_cmpl.v
+++ b/rtl/port/port_cmpl.v
@@ -78,7 +78,7 @@
     always @(posedge clk) begin
         if (!rst_n) begin
             drop_count <= 6'd0;
-        end else if (drop) begin
+        end else if (write) begin
             if (drop_count != 6'd63) begin
                 drop_count <= drop_count + 6'd1;
             end
