--- a/rtl/top/icc_reg_file.sv
+++ b/rtl/top/icc_reg_file.sv
@@ -71,10 +71,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stray_fill_q <= 1'b0;
+    end else if (write_status && access_wdata[4]) begin
+      stray_fill_q <= 1'b0;  // FAULT: a clear wins over a set at the same edge
     end else if (stray_fill) begin
       stray_fill_q <= 1'b1;
-    end else if (write_status && access_wdata[4]) begin
-      stray_fill_q <= 1'b0;
     end
   end
 
