diff --git a/rtl/top/icc_dram_end.sv b/rtl/top/icc_dram_end.sv
index 7966fd2..502bc87 100644
--- a/rtl/top/icc_dram_end.sv
+++ b/rtl/top/icc_dram_end.sv
@@ -23,6 +23,7 @@ module icc_dram_end (
   input  logic [5:0]   fetch_entry,
   input  logic [31:0]  fetch_address,
   output logic         fetch_done,
+  output logic         fill_taken,
   output logic [511:0] landing,
   output logic         leaf_sent,
   output logic [5:0]   leaf_sent_entry,
@@ -87,6 +88,15 @@ module icc_dram_end (
     end
   end
 
+  // a fill was transferred at the last edge, whatever its tag, for the
+  // stray-fill status
+  // The core reset gates only the port's ready, and it holds the status bit
+  // clear by itself, so the register takes the leaf path's ready ungated and
+  // needs no reset of its own.
+  always_ff @(posedge clk) begin
+    fill_taken <= dram_fill_valid && fill_ready;
+  end
+
   // sequencer's landing register
   icc_clock_gate u_landing_gate (
     .clk       (clk),
diff --git a/rtl/top/icc_leaf_path.sv b/rtl/top/icc_leaf_path.sv
index a8c20a1..310b83a 100644
--- a/rtl/top/icc_leaf_path.sv
+++ b/rtl/top/icc_leaf_path.sv
@@ -26,6 +26,7 @@ module icc_leaf_path #(
   input  logic         dram_fill_valid,
   input  logic [519:0] dram_fill_data,
   output logic         fill_ready,
+  output logic         fill_claimed,
 
   // leaf verifies on the MAC link
   output logic         verify_request,
@@ -179,6 +180,9 @@ module icc_leaf_path #(
 
   assign claim_take = landed_q && claim_hit;
 
+  // the fill that landed at the last edge found its record
+  assign fill_claimed = claim_take;
+
   // parent register counts
   always_comb begin
     parent_increment = '0;
diff --git a/rtl/top/icc_reg_file.sv b/rtl/top/icc_reg_file.sv
index 8066da5..9c927ad 100644
--- a/rtl/top/icc_reg_file.sv
+++ b/rtl/top/icc_reg_file.sv
@@ -22,19 +22,21 @@ module icc_reg_file (
   input  logic        init_done,
   input  logic        idle,
   input  logic        integrity_error,
+  input  logic        stray_fill,
   input  logic        miss,
   input  logic [3:0]  miss_group,
   input  logic        root_valid,
   input  logic [63:0] root_major
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h1CC0_0111;
+  localparam logic [31:0] BLOCK_ID = 32'h1CC0_0121;
 
   // word addresses of the way table and the group miss counts
   localparam logic [7:0] KEY_WAYS_BASE   = 8'h60;
   localparam logic [7:0] GROUP_MISS_BASE = 8'h84;
 
   logic        error_flag_q;
+  logic        stray_fill_q;
   logic [31:0] error_count_q;
   logic [31:0] miss_count_q;
   logic        write_ctrl;
@@ -86,6 +88,17 @@ module icc_reg_file (
     end
   end
 
+  // stray fill, set at the edge after a discarded fill, set wins over clear
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stray_fill_q <= 1'b0;
+    end else if (stray_fill) begin
+      stray_fill_q <= 1'b1;
+    end else if (write_status && access_wdata[4]) begin
+      stray_fill_q <= 1'b0;
+    end
+  end
+
   // integrity stop, cleared by a core reset alone
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -153,7 +166,7 @@ module icc_reg_file (
     case (access_address)
       8'h00:   access_rdata = BLOCK_ID;
       8'h04:   access_rdata = {31'b0, enable};
-      8'h08:   access_rdata = {28'b0, stop, idle, error_flag_q, init_done};
+      8'h08:   access_rdata = {27'b0, stray_fill_q, stop, idle, error_flag_q, init_done};
       8'h0C:   access_rdata = dram_base;
       8'h10:   access_rdata = error_count_q;
       8'h14:   access_rdata = miss_count_q;
diff --git a/rtl/top/icc_top.sv b/rtl/top/icc_top.sv
index e4c5d40..4784852 100644
--- a/rtl/top/icc_top.sv
+++ b/rtl/top/icc_top.sv
@@ -104,6 +104,9 @@ module icc_top (
   logic [5:0]   fetch_entry;
   logic [31:0]  node_address;
   logic         fetch_done;
+  logic         fill_taken;
+  logic         fill_claimed;
+  logic         stray_fill;
   logic [511:0] landing;
   logic         record_write;
   logic [20:0]  record_leaf;
@@ -489,6 +492,7 @@ module icc_top (
     .dram_fill_valid     (dram_fill_valid),
     .dram_fill_data      (dram_fill_data),
     .fill_ready          (leaf_fill_ready),
+    .fill_claimed        (fill_claimed),
     .verify_request      (verify_request),
     .verify_buffer       (verify_buffer),
     .verify_address      (verify_address),
@@ -512,6 +516,11 @@ module icc_top (
 
   assign integrity_error = sequencer_error || leaf_error;
 
+  // A fill transferred at the last edge was discarded if the sequencer did
+  // not land it and no leaf record claimed it (STATUS.STRAY_FILL). All three
+  // come from registers, so the fill port's input paths keep their logic.
+  assign stray_fill = fill_taken && !fetch_done && !fill_claimed;
+
   // NODE bus assembly
   icc_assembly_buffer u_assembly_buffer (
     .clk        (clk),
@@ -541,6 +550,7 @@ module icc_top (
     .fetch_entry     (fetch_entry),
     .fetch_address   (node_address),
     .fetch_done      (fetch_done),
+    .fill_taken      (fill_taken),
     .landing         (landing),
     .leaf_sent       (leaf_sent),
     .leaf_sent_entry (leaf_sent_entry),
@@ -635,6 +645,7 @@ module icc_top (
     .init_done       (init_done),
     .idle            (block_idle),
     .integrity_error (integrity_error),
+    .stray_fill      (stray_fill),
     .miss            (miss),
     .miss_group      (miss_group),
     .root_valid      (root_valid),
