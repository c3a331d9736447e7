diff --git a/rtl/top/icc_dram_end.sv b/rtl/top/icc_dram_end.sv
index 502bc87..24d8ad1 100644
--- a/rtl/top/icc_dram_end.sv
+++ b/rtl/top/icc_dram_end.sv
@@ -25,8 +25,8 @@ module icc_dram_end (
   output logic         fetch_done,
   output logic         fill_taken,
   output logic [511:0] landing,
-  output logic         leaf_sent,
-  output logic [5:0]   leaf_sent_entry,
+  output logic         leaf_waiting,
+  output logic [5:0]   leaf_waiting_entry,
 
   output logic         idle
 );
@@ -35,23 +35,24 @@ module icc_dram_end (
   logic [6:0] tag_q;
   logic [6:0] outstanding_tag_q;
   logic       outstanding_q;
-  logic       landing_load;
+  logic [7:0] fill_tag_q;
+  logic       landing_match;
+  logic       landing_open;
   logic       landing_clk;
   logic       request_sent;
 
   // fetch register, taken again one cycle after each transfer. A fetch is outstanding
   // from its transfer, so a fill for a fetch still in the register is discarded.
-  assign fetch_free      = !request_valid_q;
-  assign request_sent    = dram_req_valid && dram_req_ready;
-  assign leaf_sent       = request_sent && dram_req_data[39];
-  assign leaf_sent_entry = dram_req_data[37:32];
+  assign fetch_free         = !request_valid_q;
+  assign request_sent       = dram_req_valid && dram_req_ready;
+  assign leaf_waiting       = request_valid_q && dram_req_data[39];
+  assign leaf_waiting_entry = dram_req_data[37:32];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      request_valid_q   <= 1'b0;
-      tag_q             <= '0;
-      outstanding_q     <= 1'b0;
-      outstanding_tag_q <= '0;
+      request_valid_q <= 1'b0;
+      tag_q           <= '0;
+      outstanding_q   <= 1'b0;
     end else begin
       if (fetch_issue)
         request_valid_q <= 1'b1;
@@ -59,15 +60,21 @@ module icc_dram_end (
         request_valid_q <= 1'b0;
       if (fetch_issue && !fetch_leaf)
         tag_q <= tag_q + 7'd1;
-      if (request_sent && !dram_req_data[39]) begin
-        outstanding_q     <= 1'b1;
-        outstanding_tag_q <= dram_req_data[38:32];
-      end else if (landing_load) begin
+      if (request_sent && !dram_req_data[39])
+        outstanding_q <= 1'b1;
+      else if (landing_match)
         outstanding_q <= 1'b0;
-      end
     end
   end
 
+  // Take the tag of a sequencer fetch while it waits in the fetch register, so the port's
+  // ready sets only the outstanding flag. No other sequencer fetch enters the register
+  // until this one's fill has landed.
+  always_ff @(posedge clk) begin
+    if (request_valid_q && !dram_req_data[39])
+      outstanding_tag_q <= dram_req_data[38:32];
+  end
+
   always_ff @(posedge clk) begin
     if (fetch_issue)
       dram_req_data <= {fetch_leaf ? {2'b10, fetch_entry} : {1'b0, tag_q}, fetch_address};
@@ -75,21 +82,11 @@ module icc_dram_end (
 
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
@@ -97,10 +94,22 @@ module icc_dram_end (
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
diff --git a/rtl/top/icc_leaf_path.sv b/rtl/top/icc_leaf_path.sv
index 310b83a..0970a2f 100644
--- a/rtl/top/icc_leaf_path.sv
+++ b/rtl/top/icc_leaf_path.sv
@@ -19,8 +19,8 @@ module icc_leaf_path #(
   input  logic         parent_end,
   output logic         record_ready,
   output logic         fetches_outstanding,
-  input  logic         fetch_sent,
-  input  logic [5:0]   fetch_sent_entry,
+  input  logic         fetch_waiting,
+  input  logic [5:0]   fetch_waiting_entry,
 
   // fill port
   input  logic         dram_fill_valid,
@@ -35,8 +35,8 @@ module icc_leaf_path #(
   output logic [69:0]  verify_parent,
   output logic [447:0] verify_counters,
   input  logic         verify_grant,
-  input  logic         verify_sent,
-  input  logic [1:0]   verify_sent_buffer,
+  input  logic         verify_waiting,
+  input  logic [1:0]   verify_waiting_buffer,
   input  logic         result_valid,
   input  logic [1:0]   result_buffer,
   input  logic [63:0]  result_mac,
@@ -63,14 +63,12 @@ module icc_leaf_path #(
     LANDED,
     WAITING,
     GRANTED,
-    VERIFYING,
     VERIFIED,
     STREAMING
   } buffer_state_t;
 
   // records, one per bank entry
   logic [7:0][FILL_ENTRIES-1:0] record_valid_q;
-  logic [7:0][FILL_ENTRIES-1:0] record_sent_q;
   logic [7:0][FILL_ENTRIES-1:0] record_clk;
   logic [7:0][FILL_ENTRIES-1:0] record_load;
   logic [20:0] record_leaf_q  [8][FILL_ENTRIES];
@@ -117,6 +115,7 @@ module icc_leaf_path #(
   /* verilator lint_on UNUSEDSIGNAL */
   logic [2:0] claim_bank;
   logic [2:0] claim_entry;
+  logic       claim_valid;
   logic       claim_hit;
   logic       claim_take;
   logic [20:0] claim_leaf;
@@ -126,6 +125,7 @@ module icc_leaf_path #(
   // verify and result
   logic [1:0]  verify_pick;
   logic [63:0] buffer_mac;
+  logic        result_held;
   logic        result_take;
   logic        result_fail;
   logic        error_q;
@@ -162,14 +162,14 @@ module icc_leaf_path #(
   assign claim_entry = claim_tag[2:0];
 
   always_comb begin
-    claim_hit    = 1'b0;
+    claim_valid  = 1'b0;
     claim_leaf   = '0;
     claim_minor  = '0;
     claim_parent = '0;
     for (int b = 0; b < 8; b++) begin
       for (int e = 0; e < FILL_ENTRIES; e++) begin
         if (claim_bank == 3'(b) && claim_entry == 3'(e)) begin
-          claim_hit    = record_valid_q[b][e] && record_sent_q[b][e];
+          claim_valid  = record_valid_q[b][e];
           claim_leaf   = record_leaf_q[b][e];
           claim_minor  = record_minor_q[b][e];
           claim_parent = record_parent_q[b][e];
@@ -178,6 +178,9 @@ module icc_leaf_path #(
     end
   end
 
+  // A record takes fills from the transfer of its fetch. The fetch register holds a record's
+  // fetch from the record's write to that transfer, so the port's ready reaches no record.
+  assign claim_hit  = claim_valid && !(fetch_waiting && (fetch_waiting_entry == {claim_bank, claim_entry}));
   assign claim_take = landed_q && claim_hit;
 
   // the fill that landed at the last edge found its record
@@ -229,22 +232,17 @@ module icc_leaf_path #(
     end
   end
 
-  // a record takes fills from the transfer of its fetch
+  // a record is valid from its write to its claim
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       record_valid_q <= '0;
-      record_sent_q  <= '0;
     end else begin
       for (int b = 0; b < 8; b++) begin
         for (int e = 0; e < FILL_ENTRIES; e++) begin
-          if (record_load[b][e]) begin
+          if (record_load[b][e])
             record_valid_q[b][e] <= 1'b1;
-            record_sent_q[b][e]  <= 1'b0;
-          end else if (claim_take && claim_bank == 3'(b) && claim_entry == 3'(e)) begin
+          else if (claim_take && claim_bank == 3'(b) && claim_entry == 3'(e))
             record_valid_q[b][e] <= 1'b0;
-          end
-          if (fetch_sent && fetch_sent_entry == {3'(b), 3'(e)})
-            record_sent_q[b][e] <= 1'b1;
         end
       end
     end
@@ -377,8 +375,11 @@ module icc_leaf_path #(
                             node_q[verify_pick][223:128], node_q[verify_pick][95:0]};
 
   // compare the result with the fetched node's MAC
+  // A granted buffer is verifying once its verify has left the MAC request register, so a
+  // result for a verify still in the register is discarded.
   assign buffer_mac  = {node_q[result_buffer][511:480], node_q[result_buffer][383:352]};
-  assign result_take = result_valid && (state_q[result_buffer] == VERIFYING);
+  assign result_held = verify_waiting && (verify_waiting_buffer == result_buffer);
+  assign result_take = result_valid && (state_q[result_buffer] == GRANTED) && !result_held;
   assign result_fail = result_take && (result_mac != buffer_mac);
 
   always_ff @(posedge clk) begin
@@ -433,8 +434,6 @@ module icc_leaf_path #(
           state_q[k] <= WAITING;
         else if (verify_grant && verify_pick == 2'(k))
           state_q[k] <= GRANTED;
-        else if (verify_sent && verify_sent_buffer == 2'(k))
-          state_q[k] <= VERIFYING;
         else if (result_take && result_buffer == 2'(k))
           state_q[k] <= VERIFIED;
         else if (stream_start_buffer && stream_pick == 2'(k))
diff --git a/rtl/top/icc_mac_end.sv b/rtl/top/icc_mac_end.sv
index 46b8670..d794d73 100644
--- a/rtl/top/icc_mac_end.sv
+++ b/rtl/top/icc_mac_end.sv
@@ -32,8 +32,8 @@ module icc_mac_end (
   input  logic [69:0]  verify_parent,
   input  logic [447:0] verify_counters,
   output logic         verify_grant,
-  output logic         verify_sent,
-  output logic [1:0]   verify_sent_buffer,
+  output logic         verify_waiting,
+  output logic [1:0]   verify_waiting_buffer,
   output logic         leaf_result,
   output logic [1:0]   leaf_result_buffer,
   output logic [63:0]  leaf_result_mac,
@@ -54,18 +54,17 @@ module icc_mac_end (
   // the request register takes one request while it is empty, leaf verifies first. A
   // request is outstanding from its transfer, so a result for one still in the
   // register is discarded.
-  assign verify_grant       = !request_valid_q && verify_request;
-  assign sequencer_slot     = !request_valid_q && !verify_request;
-  assign request_sent       = mac_req_valid && mac_req_ready;
-  assign verify_sent        = request_sent && mac_req_data[557];
-  assign verify_sent_buffer = mac_req_data[551:550];
+  assign verify_grant          = !request_valid_q && verify_request;
+  assign sequencer_slot        = !request_valid_q && !verify_request;
+  assign request_sent          = mac_req_valid && mac_req_ready;
+  assign verify_waiting        = request_valid_q && mac_req_data[557];
+  assign verify_waiting_buffer = mac_req_data[551:550];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      request_valid_q   <= 1'b0;
-      tag_q             <= '0;
-      outstanding_q     <= 1'b0;
-      outstanding_tag_q <= '0;
+      request_valid_q <= 1'b0;
+      tag_q           <= '0;
+      outstanding_q   <= 1'b0;
     end else begin
       if (verify_grant || issue)
         request_valid_q <= 1'b1;
@@ -73,15 +72,21 @@ module icc_mac_end (
         request_valid_q <= 1'b0;
       if (issue)
         tag_q <= tag_q + 7'd1;
-      if (request_sent && !mac_req_data[557]) begin
-        outstanding_q     <= 1'b1;
-        outstanding_tag_q <= mac_req_data[556:550];
-      end else if (result_match) begin
+      if (request_sent && !mac_req_data[557])
+        outstanding_q <= 1'b1;
+      else if (result_match)
         outstanding_q <= 1'b0;
-      end
     end
   end
 
+  // Take the tag of a sequencer request while it waits in the request register, so the
+  // port's ready sets only the outstanding flag. Verifies may pass through the register
+  // meanwhile, but no other sequencer request until this one's result.
+  always_ff @(posedge clk) begin
+    if (request_valid_q && !mac_req_data[557])
+      outstanding_tag_q <= mac_req_data[556:550];
+  end
+
   always_ff @(posedge clk) begin
     if (verify_grant)
       mac_req_data <= {2'b00, 1'b1, 5'b0, verify_buffer, verify_address, verify_parent, verify_counters};
@@ -102,9 +107,9 @@ module icc_mac_end (
     end
   end
 
+  // The result register takes the port in every cycle, and only its valid follows the handshake.
   always_ff @(posedge clk) begin
-    if (mac_rsp_valid && mac_rsp_ready)
-      result_q <= mac_rsp_data;
+    result_q <= mac_rsp_data;
   end
 
   assign mac_rsp_ready = result_ready_q & rst_n;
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
diff --git a/rtl/top/icc_top.sv b/rtl/top/icc_top.sv
index 5123388..9317f51 100644
--- a/rtl/top/icc_top.sv
+++ b/rtl/top/icc_top.sv
@@ -114,10 +114,10 @@ module icc_top (
   logic         parent_end;
   logic         record_ready;
   logic         fetches_outstanding;
-  logic         leaf_sent;
-  logic [5:0]   leaf_sent_entry;
-  logic         verify_sent;
-  logic [1:0]   verify_sent_buffer;
+  logic         leaf_waiting;
+  logic [5:0]   leaf_waiting_entry;
+  logic         verify_waiting;
+  logic [1:0]   verify_waiting_buffer;
   logic         error_request;
   logic         error_ack;
   logic         leaf_fill_ready;
@@ -483,8 +483,8 @@ module icc_top (
     .parent_end          (parent_end),
     .record_ready        (record_ready),
     .fetches_outstanding (fetches_outstanding),
-    .fetch_sent          (leaf_sent),
-    .fetch_sent_entry    (leaf_sent_entry),
+    .fetch_waiting       (leaf_waiting),
+    .fetch_waiting_entry (leaf_waiting_entry),
     .dram_fill_valid     (dram_fill_valid),
     .dram_fill_data      (dram_fill_data),
     .fill_ready          (leaf_fill_ready),
@@ -495,8 +495,8 @@ module icc_top (
     .verify_parent       (verify_parent),
     .verify_counters     (verify_counters),
     .verify_grant        (verify_grant),
-    .verify_sent         (verify_sent),
-    .verify_sent_buffer  (verify_sent_buffer),
+    .verify_waiting        (verify_waiting),
+    .verify_waiting_buffer (verify_waiting_buffer),
     .result_valid        (leaf_result),
     .result_buffer       (leaf_result_buffer),
     .result_mac          (leaf_result_mac),
@@ -548,8 +548,8 @@ module icc_top (
     .fetch_done      (fetch_done),
     .fill_taken      (fill_taken),
     .landing         (landing),
-    .leaf_sent       (leaf_sent),
-    .leaf_sent_entry (leaf_sent_entry),
+    .leaf_waiting       (leaf_waiting),
+    .leaf_waiting_entry (leaf_waiting_entry),
     .idle            (dram_idle)
   );
 
@@ -578,8 +578,8 @@ module icc_top (
     .verify_parent  (verify_parent),
     .verify_counters (verify_counters),
     .verify_grant   (verify_grant),
-    .verify_sent    (verify_sent),
-    .verify_sent_buffer (verify_sent_buffer),
+    .verify_waiting (verify_waiting),
+    .verify_waiting_buffer (verify_waiting_buffer),
     .leaf_result    (leaf_result),
     .leaf_result_buffer (leaf_result_buffer),
     .leaf_result_mac (leaf_result_mac),
