--- a/rtl/top/icc_reg_port.sv
+++ b/rtl/top/icc_reg_port.sv
@@ -122,7 +122,7 @@
           // A core reset after the access withdraws the acknowledge. The
           // request stays up unless reg_ack has risen, and the access is then
           // performed again after the reset.
-          if (!request_sync || !core_ready) begin
+          if (!request_sync) begin
             state_q    <= READY;
             ack_core_q <= 1'b0;
           end
