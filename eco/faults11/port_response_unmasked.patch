deliberate test bug: the response waiting in the port register at the stop edge
keeps its counters, and every later one has the stop form

--- a/rtl/top/icc_rsp_return.sv
+++ b/rtl/top/icc_rsp_return.sv
@@ -195,8 +195,6 @@
         cnt_rsp_data <= stop_next ? stopped(fifo_head) : fifo_head;
       else if (item_is_response)
         cnt_rsp_data <= stop_next ? stopped(item_response) : item_response;
-    end else if (stop_set) begin
-      cnt_rsp_data <= stopped(cnt_rsp_data);
     end
   end
 
