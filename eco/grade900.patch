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
diff --git a/rtl/top/icc_ingress.sv b/rtl/top/icc_ingress.sv
index c60a9d6..ce91281 100644
--- a/rtl/top/icc_ingress.sv
+++ b/rtl/top/icc_ingress.sv
@@ -39,6 +39,8 @@ module icc_ingress #(
   logic [2:0] credits_q [8];
   logic [2:0] target_bank;
   logic [7:0] spend;
+  logic [7:0] spent;
+  logic [2:0] available [8];
   logic [7:0] bank_open;
   logic [7:0] bank_spare;
   logic       ready_d;
@@ -50,18 +52,27 @@ module icc_ingress #(
   // pick a slot for a walk command while the port is closed
   assign command_ack = command_request & !ready_q & rst_n;
 
-  // spend and return credits
+  // steer an accepted request to its bank
   always_comb begin
     for (int b = 0; b < 8; b++) begin
       spend[b] = accept && (target_bank == 3'(b));
     end
   end
 
+  // The counters take a request's credit off one cycle late, from the REQ bus register, so the
+  // port reaches no adder. The credit of the request in that register is still counted.
+  always_comb begin
+    for (int b = 0; b < 8; b++) begin
+      spent[b]     = req_valid[b] && !req_data[0];
+      available[b] = credits_q[b] - {2'b0, spent[b]};
+    end
+  end
+
   // decide whether every bank still holds a credit after this edge, with the port's valid last
   always_comb begin
     for (int b = 0; b < 8; b++) begin
-      bank_open[b]  = (credits_q[b] != 3'd0) || credit_return[b];
-      bank_spare[b] = (credits_q[b] > 3'd1) || ((credits_q[b] == 3'd1) && credit_return[b]);
+      bank_open[b]  = (available[b] != 3'd0) || credit_return[b];
+      bank_spare[b] = (available[b] > 3'd1) || ((available[b] == 3'd1) && credit_return[b]);
     end
   end
 
@@ -77,12 +88,12 @@ module icc_ingress #(
     end else begin
       ready_q <= ready_d;
       for (int b = 0; b < 8; b++) begin
-        credits_q[b] <= credits_q[b] - {2'b0, spend[b]} + {2'b0, credit_return[b]};
+        credits_q[b] <= available[b] + {2'b0, credit_return[b]};
       end
     end
   end
 
-  // load the REQ bus register from the port or the walk tracker
+  // load the REQ bus valids from the port or the walk tracker
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       req_valid <= '0;
@@ -93,13 +104,15 @@ module icc_ingress #(
     end
   end
 
+  // The REQ bus data takes the port in every cycle in which the port is ready, whatever its
+  // valid, so the port's valid reaches no load enable. A bank reads the data only with a valid,
+  // and a walk command is loaded while the port is not ready.
   always_ff @(posedge clk) begin
-    if (accept) begin
+    if (ready_q)
       req_data <= {cnt_req_data[11:6], cnt_req_data[35:15], cnt_req_data[48:36], 4'b0000,
                    cnt_req_data[54:49], cnt_req_data[55], 1'b0};
-    end else if (command_ack) begin
+    else
       req_data <= {46'b0, command_entry, command_code, 1'b1};
-    end
   end
 
   // report when every credit is home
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
