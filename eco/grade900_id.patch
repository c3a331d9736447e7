diff --git a/model/icc_ref.py b/model/icc_ref.py
--- a/model/icc_ref.py
+++ b/model/icc_ref.py
@@ -156,7 +156,7 @@
 
 # registers
 
-BLOCK_ID = 0x1CC0_0120
+BLOCK_ID = 0x1CC0_0200
 
 STATUS_INIT_DONE = 1 << 0
 STATUS_INTEGRITY_ERROR = 1 << 1
diff --git a/rtl/top/icc_reg_file.sv b/rtl/top/icc_reg_file.sv
--- a/rtl/top/icc_reg_file.sv
+++ b/rtl/top/icc_reg_file.sv
@@ -27,7 +27,7 @@
   input  logic [63:0] root_major
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h1CC0_0120;
+  localparam logic [31:0] BLOCK_ID = 32'h1CC0_0200;
 
   logic        error_flag_q;
   logic        stray_fill_q;
