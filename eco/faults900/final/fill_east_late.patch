deliberate test bug: the copy of the FILL data register for columns 2 and 3 takes
each beat a cycle late, so banks 2, 3, 6 and 7 install shifted beats

--- a/rtl/top/icc_leaf_path.sv
+++ b/rtl/top/icc_leaf_path.sv
@@ -487,7 +487,7 @@
   always_ff @(posedge clk) begin
     if (stream_active_q) begin
       fill_data      <= fill_beat;
-      fill_data_east <= fill_beat;
+      fill_data_east <= fill_data;  // FAULT: the copy trails the FILL data register by a beat
     end
   end
 
