deliberate test bug: the queue reports the end of a re-encryption request from
the cycle after its first offer, so the bank's held responses leave early

--- a/rtl/top/icc_reenc_queue.sv
+++ b/rtl/top/icc_reenc_queue.sv
@@ -68,7 +68,7 @@
     end
   end
 
-  assign done = offered_q && !valid_q;
+  assign done = offered_q;  // FAULT: the end is signalled from the first offer on
 
   // After an integrity error, send the transfers with zero counter fields and
   // the stop flag (header bit 64, bit 96 of the others), the one waiting at
