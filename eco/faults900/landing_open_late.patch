deliberate test bug: the sequencer's landing register is clocked once more after
its fill has been matched, so it takes whatever the fill port carries at that edge

--- a/rtl/top/icc_dram_end.sv
+++ b/rtl/top/icc_dram_end.sv
@@ -105,7 +105,7 @@
   // The sequencer's landing register is clocked at every edge while its fetch is outstanding,
   // up to the edge that transfers the matching fill, so the gate's enable comes from registers
   // alone. The sequencer reads the register only after fetch_done.
-  assign landing_open = outstanding_q && !landing_match;
+  assign landing_open = outstanding_q;  // FAULT: the gate closes one edge after the matching fill
 
   icc_clock_gate u_landing_gate (
     .clk       (clk),
