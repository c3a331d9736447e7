deliberate test bug: the valid register falls after the fourth transfer, read
from the port register's transfer number, so the request lacks its last minors

--- a/rtl/top/icc_reenc_queue.sv
+++ b/rtl/top/icc_reenc_queue.sv
@@ -34,7 +34,7 @@
   // valid register and the data register's load select. The next transfer and its stop form
   // come from registers.
   assign taken         = valid_q && reenc_req_ready;
-  assign last          = (reenc_req_data[99:97] == 3'd4);
+  assign last          = (reenc_req_data[99:97] == 3'd3);  // FAULT: the fourth transfer ends the request
   assign next_transfer = start ? 3'd0 : reenc_req_data[99:97] + 3'd1;
 
   // select the header or a group of sixteen minors
