diff -ruN a/rtl/port/port_cmpl.v b/rtl/port/port_cmpl.v
--- a/rtl/port/port_cmpl.v
+++ b/rtl/port/port_cmpl.v
@@ -60,7 +60,10 @@
     end
 
     // DROP STATUS
-    reg dropped;
+    // The count of completions dropped since the last write saturates at 63.
+    // The flag stays a register of its own, equal to the count being non-zero.
+    reg       dropped;
+    reg [5:0] drop_count;
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -72,6 +75,18 @@
         end
     end
 
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            drop_count <= 6'd0;
+        end else if (drop) begin
+            if (drop_count != 6'd63) begin
+                drop_count <= drop_count + 6'd1;
+            end
+        end else if (accept) begin
+            drop_count <= 6'd0;
+        end
+    end
+
     // RING
     wire [127:0] ram_rdata;
 
@@ -80,7 +95,7 @@
         .ce    (accept | read_issue),
         .we    (accept),
         .addr  (accept ? written[7:0] : read[7:0]),
-        .wdata ({word, dropped, 7'd0}),
+        .wdata ({word, dropped, 1'b0, drop_count}),
         .rdata (ram_rdata)
     );
 
diff -ruN a/rtl/top/top_regs.v b/rtl/top/top_regs.v
--- a/rtl/top/top_regs.v
+++ b/rtl/top/top_regs.v
@@ -38,7 +38,7 @@
     input  [3:0]  evt_cmpl_drop
 );
 
-    localparam [31:0] ID_VALUE = 32'h5453_0001;
+    localparam [31:0] ID_VALUE = 32'h5453_0002;
     localparam [31:0] STEP_FRAC_RESET = 32'h2D2D_2D2D;
 
     // Word addresses (byte address / 4)
