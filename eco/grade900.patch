diff --git a/rtl/top/icc_dram_end.sv b/rtl/top/icc_dram_end.sv
index 502bc87..85d28fd 100644
--- a/rtl/top/icc_dram_end.sv
+++ b/rtl/top/icc_dram_end.sv
@@ -35,7 +35,9 @@ module icc_dram_end (
   logic [6:0] tag_q;
   logic [6:0] outstanding_tag_q;
   logic       outstanding_q;
-  logic       landing_load;
+  logic [7:0] fill_tag_q;
+  logic       landing_match;
+  logic       landing_open;
   logic       landing_clk;
   logic       request_sent;
 
@@ -62,7 +64,7 @@ module icc_dram_end (
       if (request_sent && !dram_req_data[39]) begin
         outstanding_q     <= 1'b1;
         outstanding_tag_q <= dram_req_data[38:32];
-      end else if (landing_load) begin
+      end else if (landing_match) begin
         outstanding_q <= 1'b0;
       end
     end
@@ -75,21 +77,11 @@ module icc_dram_end (
 
   assign dram_req_valid = request_valid_q & rst_n;
 
-  // the leaf path sets the ready; keep the sequencer's own fill
+  // the leaf path sets the ready
   assign dram_fill_ready = fill_ready & rst_n;
-  assign landing_load    = dram_fill_valid && dram_fill_ready && outstanding_q
-                        && (dram_fill_data[519:512] == {1'b0, outstanding_tag_q});
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      fetch_done <= 1'b0;
-    end else begin
-      fetch_done <= landing_load;
-    end
-  end
 
   // a fill was transferred at the last edge, whatever its tag, for the
-  // stray-fill status
+  // landing match and the stray-fill status
   // The core reset gates only the port's ready, and it holds the status bit
   // clear by itself, so the register takes the leaf path's ready ungated and
   // needs no reset of its own.
@@ -97,10 +89,22 @@ module icc_dram_end (
     fill_taken <= dram_fill_valid && fill_ready;
   end
 
-  // sequencer's landing register
+  // register the fill's tag, then match it with the sequencer's fetch
+  always_ff @(posedge clk) begin
+    fill_tag_q <= dram_fill_data[519:512];
+  end
+
+  assign landing_match = fill_taken && outstanding_q && (fill_tag_q == {1'b0, outstanding_tag_q});
+  assign fetch_done    = landing_match;
+
+  // The sequencer's landing register is clocked at every edge while its fetch is outstanding,
+  // up to the edge that transfers the matching fill, so the gate's enable comes from registers
+  // alone. The sequencer reads the register only after fetch_done.
+  assign landing_open = outstanding_q && !landing_match;
+
   icc_clock_gate u_landing_gate (
     .clk       (clk),
-    .enable    (landing_load),
+    .enable    (landing_open),
     .scan_en   (scan_en),
     .gated_clk (landing_clk)
   );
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
