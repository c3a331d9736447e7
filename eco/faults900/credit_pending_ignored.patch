deliberate test bug: the port's ready counts the credit of the request in the
REQ bus register as free, so a bank can be sent a request with no credit left

--- a/rtl/top/icc_ingress.sv
+++ b/rtl/top/icc_ingress.sv
@@ -71,7 +71,7 @@
   // decide whether every bank still holds a credit after this edge, with the port's valid last
   always_comb begin
     for (int b = 0; b < 8; b++) begin
-      bank_open[b]  = (available[b] != 3'd0) || credit_return[b];
+      bank_open[b]  = (credits_q[b] != 3'd0) || credit_return[b];  // FAULT: the request in the REQ bus register still holds its credit
       bank_spare[b] = (available[b] > 3'd1) || ((available[b] == 3'd1) && credit_return[b]);
     end
   end
