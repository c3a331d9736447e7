--- a/rtl/top/icc_reg_port.sv
+++ b/rtl/top/icc_reg_port.sv
@@ -4,6 +4,7 @@
   // register domain
   input  logic        reg_clk,
   input  logic        reg_rst_n,
+  input  logic        core_reg_domain_rst_n,
   input  logic        reg_req,
   input  logic        reg_write,
   input  logic [7:0]  reg_addr,
@@ -29,14 +30,20 @@
   } crossing_state_t;
 
   logic            request_q;
+  logic            pending_q;
   logic            write_q;
   logic [7:0]      address_q;
   logic [31:0]     wdata_q;
   logic            ack_sync;
+  logic            armed_q;
   logic            ack_q;
 
   logic            request_sync;
+  logic            core_running;
+  logic            armed_sync;
+  logic            core_ready;
   crossing_state_t state_q;
+  logic            access_q;
   logic            ack_core_q;
   logic [31:0]     rdata_core_q;
 
@@ -44,8 +51,10 @@
   always_ff @(posedge reg_clk) begin
     if (!reg_rst_n) begin
       request_q <= 1'b0;
+      pending_q <= 1'b0;
     end else begin
       request_q <= reg_req;
+      pending_q <= reg_req && !ack_q;
     end
   end
 
@@ -55,16 +64,39 @@
     wdata_q   <= reg_wdata;
   end
 
-  // bring the request into the core domain
+  // Bring the request, the core reset and the arming into the core domain.
+  // These synchronizers have no clear, so their outputs move only at edges of
+  // clk, and they follow their sources within two edges after either reset.
   icc_sync2 u_request_sync (
     .clk   (clk),
-    .rst_n (crossing_rst_n),
-    .d     (request_q),
+    .rst_n (1'b1),
+    .d     (pending_q),
     .q     (request_sync)
   );
 
-  // perform the access once the core is out of reset
-  assign access         = (state_q == READY) && request_sync && core_rst_n;
+  icc_sync2 u_running_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (core_rst_n),
+    .q     (core_running)
+  );
+
+  icc_sync2 u_armed_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (armed_q),
+    .q     (armed_sync)
+  );
+
+  assign core_ready = core_running && armed_sync;
+
+  // Take the access strobe from one flop with no reset, whose inputs move
+  // only at edges of clk, so that neither reset can cut it.
+  always_ff @(posedge clk) begin
+    access_q <= (state_q == READY) && request_sync && core_ready && !access_q;
+  end
+
+  assign access         = access_q;
   assign access_write   = write_q;
   assign access_address = address_q;
   assign access_wdata   = wdata_q;
@@ -81,13 +113,16 @@
             state_q <= READY;
         end
         READY: begin
-          if (access) begin
+          if (access_q) begin
             state_q    <= ACKED;
             ack_core_q <= 1'b1;
           end
         end
         default: begin
-          if (!request_sync) begin
+          // A core reset after the access withdraws the acknowledge. The
+          // request stays up unless reg_ack has risen, and the access is then
+          // performed again after the reset.
+          if (!request_sync || !core_ready) begin
             state_q    <= READY;
             ack_core_q <= 1'b0;
           end
@@ -97,23 +132,38 @@
   end
 
   always_ff @(posedge clk) begin
-    if (access)
+    if (access_q)
       rdata_core_q <= access_rdata;
   end
 
-  // return the acknowledge
+  // return the acknowledge, with no clear for the same reason
   icc_sync2 u_ack_sync (
     .clk   (reg_clk),
-    .rst_n (reg_rst_n),
+    .rst_n (1'b1),
     .d     (ack_core_q),
     .q     (ack_sync)
   );
 
+  // Disarm at once on a core reset, and arm again once the core's acknowledge
+  // has been seen low, so that no acknowledge given before the reset raises
+  // reg_ack after it. ack_q is then the one flop at which a falling rst_n
+  // meets reg_clk, and it decides whether reg_ack rose before the reset.
+  always_ff @(posedge reg_clk or negedge core_reg_domain_rst_n) begin
+    if (!core_reg_domain_rst_n) begin
+      armed_q <= 1'b0;
+    end else if (!ack_sync) begin
+      armed_q <= 1'b1;
+    end
+  end
+
+  // raise reg_ack only while armed, and hold it until the request falls
   always_ff @(posedge reg_clk) begin
     if (!reg_rst_n) begin
       ack_q <= 1'b0;
+    end else if (ack_q) begin
+      ack_q <= request_q || ack_sync;
     end else begin
-      ack_q <= ack_sync;
+      ack_q <= pending_q && ack_sync && armed_q;
     end
   end
 
--- a/rtl/top/icc_top.sv
+++ b/rtl/top/icc_top.sv
@@ -55,6 +55,7 @@
   /* verilator lint_off SYNCASYNCNET */
   logic reg_domain_rst_n;
   logic crossing_rst_n;
+  logic core_reg_domain_rst_n;
   /* verilator lint_on SYNCASYNCNET */
 
   // channel
@@ -189,6 +190,13 @@
     .rst_n_sync (crossing_rst_n)
   );
 
+  icc_reset_sync u_core_reset_reg (
+    .clk        (reg_clk),
+    .rst_n      (rst_n),
+    .test_mode  (test_mode),
+    .rst_n_sync (core_reg_domain_rst_n)
+  );
+
   // scan chains are stitched in layout
   assign scan_out   = '0;
   assign scan_spare = scan_in[16];
@@ -613,6 +621,7 @@
   icc_reg_port u_reg_port (
     .reg_clk        (reg_clk),
     .reg_rst_n      (reg_domain_rst_n),
+    .core_reg_domain_rst_n (core_reg_domain_rst_n),
     .reg_req        (reg_req),
     .reg_write      (reg_write),
     .reg_addr       (reg_addr),
