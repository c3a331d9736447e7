diff --git a/rtl/top/icc_reenc_queue.sv b/rtl/top/icc_reenc_queue.sv
index e4a90bc..9c24c39 100644
--- a/rtl/top/icc_reenc_queue.sv
+++ b/rtl/top/icc_reenc_queue.sv
@@ -16,6 +16,9 @@ module icc_reenc_queue (
   input  logic [447:0] old_counters,
   output logic         done,
 
+  input  logic         stop,
+  input  logic         stop_set,
+
   output logic         idle
 );
 
@@ -25,6 +28,7 @@ module icc_reenc_queue (
   logic       taken;
   logic [2:0] next_transfer;
   logic [99:0] transfer_data;
+  logic        stop_next;
 
   assign taken         = reenc_req_valid && reenc_req_ready;
   assign next_transfer = start ? 3'd0 : transfer_q + 3'd1;
@@ -64,9 +68,25 @@ module icc_reenc_queue (
     end
   end
 
+  // After an integrity error, send the transfers with zero counter fields and
+  // the stop flag (header bit 64, bit 96 of the others), the one waiting at
+  // the port included, so that the bank's held responses still leave.
+  /* verilator lint_off UNUSEDSIGNAL */
+  function automatic logic [99:0] stopped(input logic [99:0] transfer);
+    if (transfer[99:97] == 3'd0)
+      return {transfer[99:65], 1'b1, 64'b0};
+    else
+      return {transfer[99:97], 1'b1, 96'b0};
+  endfunction
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  assign stop_next = stop || stop_set;
+
   always_ff @(posedge clk) begin
     if (start || (taken && transfer_q != 3'd4))
-      reenc_req_data <= transfer_data;
+      reenc_req_data <= stop_next ? stopped(transfer_data) : transfer_data;
+    else if (stop_set)
+      reenc_req_data <= stopped(reenc_req_data);
   end
 
   assign reenc_req_valid = valid_q & rst_n;
diff --git a/rtl/top/icc_reg_file.sv b/rtl/top/icc_reg_file.sv
index 385e6bf..8066da5 100644
--- a/rtl/top/icc_reg_file.sv
+++ b/rtl/top/icc_reg_file.sv
@@ -16,6 +16,7 @@ module icc_reg_file (
   output logic        root_clear,
   output logic [31:0] dram_base,
   output logic [255:0] key_ways,
+  output logic        stop,
 
   // status and counts
   input  logic        init_done,
@@ -27,7 +28,7 @@ module icc_reg_file (
   input  logic [63:0] root_major
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h1CC0_0101;
+  localparam logic [31:0] BLOCK_ID = 32'h1CC0_0111;
 
   // word addresses of the way table and the group miss counts
   localparam logic [7:0] KEY_WAYS_BASE   = 8'h60;
@@ -85,6 +86,15 @@ module icc_reg_file (
     end
   end
 
+  // integrity stop, cleared by a core reset alone
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stop <= 1'b0;
+    end else if (integrity_error) begin
+      stop <= 1'b1;
+    end
+  end
+
   // counts
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -143,7 +153,7 @@ module icc_reg_file (
     case (access_address)
       8'h00:   access_rdata = BLOCK_ID;
       8'h04:   access_rdata = {31'b0, enable};
-      8'h08:   access_rdata = {29'b0, idle, error_flag_q, init_done};
+      8'h08:   access_rdata = {28'b0, stop, idle, error_flag_q, init_done};
       8'h0C:   access_rdata = dram_base;
       8'h10:   access_rdata = error_count_q;
       8'h14:   access_rdata = miss_count_q;
diff --git a/rtl/top/icc_rsp_return.sv b/rtl/top/icc_rsp_return.sv
index 709701d..309331d 100644
--- a/rtl/top/icc_rsp_return.sv
+++ b/rtl/top/icc_rsp_return.sv
@@ -24,6 +24,10 @@ module icc_rsp_return (
   output logic [38:0] job_data,
   input  logic [3:0]  job_count,
 
+  // integrity stop, and the error that sets it at the next edge
+  input  logic        stop,
+  input  logic        stop_set,
+
   // accounting
   input  logic        accept,
   output logic        miss,
@@ -60,6 +64,7 @@ module icc_rsp_return (
   logic [2:0]  fifo_count;
 
   logic        port_valid_q;
+  logic        stop_next;
   logic        port_free;
   logic [11:0] outstanding_q;
   logic        accept_q;
@@ -179,12 +184,25 @@ module icc_rsp_return (
     end
   end
 
+  // Give every response that leaves after the edge that records an integrity
+  // error the error bit and zero counter fields, the one waiting in the port
+  // register included.
+  /* verilator lint_off UNUSEDSIGNAL */
+  function automatic logic [83:0] stopped(input logic [83:0] response);
+    return {1'b1, response[82:70], 70'b0};
+  endfunction
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  assign stop_next = stop || stop_set;
+
   always_ff @(posedge clk) begin
     if (port_free) begin
       if (fifo_not_empty)
-        cnt_rsp_data <= fifo_head;
+        cnt_rsp_data <= stop_next ? stopped(fifo_head) : fifo_head;
       else if (item_is_response)
-        cnt_rsp_data <= item_response;
+        cnt_rsp_data <= stop_next ? stopped(item_response) : item_response;
+    end else if (stop_set) begin
+      cnt_rsp_data <= stopped(cnt_rsp_data);
     end
   end
 
diff --git a/rtl/top/icc_top.sv b/rtl/top/icc_top.sv
index 1a30905..e4c5d40 100644
--- a/rtl/top/icc_top.sv
+++ b/rtl/top/icc_top.sv
@@ -142,6 +142,7 @@ module icc_top (
   logic         sequencer_error;
   logic         leaf_error;
   logic         integrity_error;
+  logic         integrity_stop;
   logic         tracker_idle;
   logic         leaf_idle;
   logic         dram_idle;
@@ -408,6 +409,8 @@ module icc_top (
     .job_push      (job_push),
     .job_data      (job_data),
     .job_count     (job_count),
+    .stop          (integrity_stop),
+    .stop_set      (integrity_error),
     .accept        (accept),
     .miss          (miss),
     .miss_group    (miss_group),
@@ -589,6 +592,8 @@ module icc_top (
     .key_id          (reenc_key),
     .old_counters    (assembly),
     .done            (reenc_done),
+    .stop            (integrity_stop),
+    .stop_set        (integrity_error),
     .idle            (reenc_idle)
   );
 
@@ -625,6 +630,7 @@ module icc_top (
     .enable          (enable),
     .root_clear      (root_clear),
     .dram_base       (dram_base),
+    .stop            (integrity_stop),
     .key_ways        (key_ways),
     .init_done       (init_done),
     .idle            (block_idle),
