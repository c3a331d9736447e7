--- a/rtl/top/icc_reg_port.sv
+++ b/rtl/top/icc_reg_port.sv
@@ -54,7 +54,7 @@
       pending_q <= 1'b0;
     end else begin
       request_q <= reg_req;
-      pending_q <= reg_req && !ack_q;
+      pending_q <= reg_req;
     end
   end
 
