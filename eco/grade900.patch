diff --git a/rtl/top/icc_reenc_queue.sv b/rtl/top/icc_reenc_queue.sv
index 9c24c39..1887f77 100644
--- a/rtl/top/icc_reenc_queue.sv
+++ b/rtl/top/icc_reenc_queue.sv
@@ -22,16 +22,20 @@ module icc_reenc_queue (
   output logic         idle
 );
 
-  logic       valid_q;
-  logic       active_q;
-  logic [2:0] transfer_q;
-  logic       taken;
-  logic [2:0] next_transfer;
+  logic        valid_q;
+  logic        offered_q;
+  logic        taken;
+  logic        last;
+  logic [2:0]  next_transfer;
   logic [99:0] transfer_data;
   logic        stop_next;
 
-  assign taken         = reenc_req_valid && reenc_req_ready;
-  assign next_transfer = start ? 3'd0 : transfer_q + 3'd1;
+  // The port register carries its own transfer number, so the port's ready reaches only the
+  // valid register and the data register's load select. The next transfer and its stop form
+  // come from registers.
+  assign taken         = valid_q && reenc_req_ready;
+  assign last          = (reenc_req_data[99:97] == 3'd4);
+  assign next_transfer = start ? 3'd0 : reenc_req_data[99:97] + 3'd1;
 
   // select the header or a group of sixteen minors
   always_comb begin
@@ -46,28 +50,26 @@ module icc_reenc_queue (
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      valid_q    <= 1'b0;
-      active_q   <= 1'b0;
-      transfer_q <= '0;
-      done       <= 1'b0;
+      valid_q <= 1'b0;
+    end else if (start) begin
+      valid_q <= 1'b1;
+    end else if (taken && last) begin
+      valid_q <= 1'b0;
+    end
+  end
+
+  // The valid falls only after the fifth transfer, so the walk tracker learns of the end from
+  // the fall, one cycle after the transfer, without the port.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      offered_q <= 1'b0;
     end else begin
-      done <= 1'b0;
-      if (start) begin
-        valid_q    <= 1'b1;
-        active_q   <= 1'b1;
-        transfer_q <= 3'd0;
-      end else if (taken) begin
-        if (transfer_q == 3'd4) begin
-          valid_q  <= 1'b0;
-          active_q <= 1'b0;
-          done     <= 1'b1;
-        end else begin
-          transfer_q <= next_transfer;
-        end
-      end
+      offered_q <= valid_q;
     end
   end
 
+  assign done = offered_q && !valid_q;
+
   // After an integrity error, send the transfers with zero counter fields and
   // the stop flag (header bit 64, bit 96 of the others), the one waiting at
   // the port included, so that the bank's held responses still leave.
@@ -83,13 +85,13 @@ module icc_reenc_queue (
   assign stop_next = stop || stop_set;
 
   always_ff @(posedge clk) begin
-    if (start || (taken && transfer_q != 3'd4))
+    if (start || taken)
       reenc_req_data <= stop_next ? stopped(transfer_data) : transfer_data;
     else if (stop_set)
       reenc_req_data <= stopped(reenc_req_data);
   end
 
   assign reenc_req_valid = valid_q & rst_n;
-  assign idle            = !active_q;
+  assign idle            = !valid_q;
 
 endmodule
