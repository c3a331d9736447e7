--- a/rtl/top/icc_reg_file.sv
+++ b/rtl/top/icc_reg_file.sv
@@ -72,7 +72,7 @@
     if (!rst_n) begin
       stray_fill_q <= 1'b0;
     end else if (stray_fill) begin
-      stray_fill_q <= 1'b1;
+      stray_fill_q <= stray_fill_q;  // FAULT: the bit is never set
     end else if (write_status && access_wdata[4]) begin
       stray_fill_q <= 1'b0;
     end
