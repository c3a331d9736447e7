deliberate test bug: a response waiting at the port at the stop edge keeps its
counters until it leaves, and every response loaded later has the stop form

--- a/rtl/top/icc_rsp_return.sv
+++ b/rtl/top/icc_rsp_return.sv
@@ -209,7 +209,7 @@
   end
 
   always_ff @(posedge clk) begin
-    cnt_rsp_data <= stop_next ? stopped(response_next) : response_next;
+    cnt_rsp_data <= (stop_next && port_free) ? stopped(response_next) : response_next;
   end
 
   assign cnt_rsp_valid = port_valid_q & rst_n;
