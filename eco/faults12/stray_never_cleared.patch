--- a/rtl/top/icc_reg_file.sv
+++ b/rtl/top/icc_reg_file.sv
@@ -74,7 +74,7 @@
     end else if (stray_fill) begin
       stray_fill_q <= 1'b1;
     end else if (write_status && access_wdata[4]) begin
-      stray_fill_q <= 1'b0;
+      stray_fill_q <= stray_fill_q;  // FAULT: a write of 1 never clears the bit
     end
   end
 
