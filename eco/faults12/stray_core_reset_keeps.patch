--- a/rtl/top/icc_reg_file.sv
+++ b/rtl/top/icc_reg_file.sv
@@ -70,7 +70,7 @@
   // stray fill, set at the edge after a discarded fill, set wins over clear
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      stray_fill_q <= 1'b0;
+      stray_fill_q <= stray_fill_q;  // FAULT: a core reset keeps the bit
     end else if (stray_fill) begin
       stray_fill_q <= 1'b1;
     end else if (write_status && access_wdata[4]) begin
