deliberate test bug: the stop register never sets, so only the responses loaded
into the port in the cycle of the error pulse carry the stop form

--- a/rtl/top/icc_reg_file.sv
+++ b/rtl/top/icc_reg_file.sv
@@ -70,7 +70,7 @@
     if (!rst_n) begin
       stop <= 1'b0;
     end else if (integrity_error) begin
-      stop <= 1'b1;
+      stop <= 1'b0;
     end
   end
 
