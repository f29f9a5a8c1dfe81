diff -ruN a/rtl/port/port_cmpl.v b/rtl/port/port_cmpl.v
--- a/rtl/port/port_cmpl.v
+++ b/rtl/port/port_cmpl.v
@@ -95,7 +95,7 @@
         .ce    (accept | read_issue),
         .we    (accept),
         .addr  (accept ? written[7:0] : read[7:0]),
-        .wdata ({word, dropped, 1'b0, drop_count}),
+        .wdata ({word, dropped, 1'b0, 1'b0, drop_count[4:0]}),
         .rdata (ram_rdata)
     );
 
