--- a/rtl/top/icc_reg_port.sv
+++ b/rtl/top/icc_reg_port.sv
@@ -150,7 +150,7 @@
   // meets reg_clk, and it decides whether reg_ack rose before the reset.
   always_ff @(posedge reg_clk or negedge core_reg_domain_rst_n) begin
     if (!core_reg_domain_rst_n) begin
-      armed_q <= 1'b0;
+      armed_q <= armed_q;
     end else if (!ack_sync) begin
       armed_q <= 1'b1;
     end
