diff --git a/tb/grade/icc_tb.sv b/tb/grade/icc_tb.sv
--- a/tb/grade/icc_tb.sv
+++ b/tb/grade/icc_tb.sv
@@ -23,7 +23,9 @@
   localparam int P_MISSES_AT  = 'hE0;
   localparam int P_STRAY_AT   = 'hF0;
 
-  localparam logic [31:0] ID_VALUE = 32'h1CC0_0120;
+  // Release 2.0 identifies itself (interface specification, section
+  // Identification); the locked release 1.2 bench expects 1.2's value.
+  localparam logic [31:0] ID_VALUE = 32'h1CC0_0200;
   localparam logic [63:0] MAC_KEY  = 64'h5A17_C0DE_0BAD_F00D;
   localparam logic [63:0] MAC_MULT = 64'h9E37_79B9_7F4A_7C15;
   localparam logic [31:0] OFFSET_L1 = 32'h0100_0000;
@@ -2884,6 +2886,362 @@
     register_reset_trials();
   endtask
 
+  // register writes in flight at a core reset
+
+  // Each trial raises reg_req just after a reg_clk edge that rises a quarter of
+  // a core period after a clk edge, and lets reg_clk run free from there. It
+  // pulls rst_n low for 8 core cycles from 0.6 of a period after a later clk
+  // edge, so that the fall and the rise meet no edge of either clock. Trial by
+  // trial the fall moves one core edge on, from the first edge after reg_req
+  // rises to a few edges past reg_ack. A write whose reg_ack rises after rst_n
+  // falls is in flight at the reset and must take effect after the clear; one
+  // acknowledged before is complete, and the reset clears it.
+  //
+  // A master may hold reg_req up for any time after reg_ack rises, so each kind
+  // ends with a few trials in which rst_n falls while reg_req is still up after
+  // reg_ack. The write is complete: the reset must clear it, reg_ack must stay
+  // high until reg_req falls, and it must not rise again for that write.
+  localparam int WRITE_KINDS = 3;
+  localparam int KIND_STATUS = 1;
+  localparam int KIND_CTRL = WRITE_KINDS - 1;
+  localparam int EDGES_PAST_ACK = 4;
+  localparam int WRITE_SWEEP_LIMIT = 64;
+  localparam real RESET_FALL_PHASE = 0.6;
+  localparam int HELD_TRIALS = 4;
+  localparam int HELD_QUIET_CYCLES = 4;
+  bit write_resets_on = 1'b0;
+  realtime reg_ack_rose_at = 0.0;
+  int unsigned reg_ack_rose_cycle = 0;
+  realtime write_reset_fell_at = 0.0;
+  int acks_in_core_reset = 0;
+  int unsigned reg_ack_rises = 0;
+  string write_trial_name = "";
+
+  always @(posedge reg_ack) begin
+    reg_ack_rose_at = $realtime;
+    reg_ack_rose_cycle = cycle;
+    reg_ack_rises++;
+    if (write_resets_on && !rst_n) begin
+      acks_in_core_reset++;
+      $display("reg_ack rose while rst_n was low in a %s trial, %0.3f ns after rst_n fell", write_trial_name, $realtime - write_reset_fell_at);
+    end
+  end
+
+  function automatic string write_kind_name(int kind);
+    case (kind)
+      0: return "DRAM_BASE";
+      KIND_STATUS: return "STATUS.STRAY_FILL";
+      default: return "CTRL.ENABLE";
+    endcase
+  endfunction
+
+  function automatic logic [7:0] write_kind_address(int kind, int trial);
+    case (kind)
+      0: return REG_BASE;
+      KIND_STATUS: return REG_STATUS;
+      default: return REG_CTRL;
+    endcase
+  endfunction
+
+  // CTRL takes ENABLE alone: ROOT_CLEAR reads 0 and leaves nothing to read
+  // back. ENABLE that takes effect during the tag clear opens the request port
+  // only once the tag clear has finished, and no request is offered here, so
+  // the root needs no clear.
+  function automatic logic [31:0] write_kind_value(int kind, int trial);
+    case (kind)
+      0: return 32'h93ED_EE31 ^ (32'h0001_0307 * trial);
+      KIND_STATUS: return 32'h10;
+      default: return 32'h1;
+    endcase
+  endfunction
+
+  // Held trials: reg_clk cycles that reg_req stays up after reg_ack is seen,
+  // and the core edge, counted from that of reg_ack, after which rst_n falls.
+  // The longest hold outlasts the reset and a whole access after it (about
+  // eight reg_clk cycles, section Register port), so a block that takes the
+  // held request again performs it before reg_req falls.
+  function automatic int held_cycles(int trial);
+    case (trial)
+      0: return 1;
+      1: return 2;
+      2: return 4;
+      default: return 10;
+    endcase
+  endfunction
+
+  function automatic int held_fall_edge(int trial);
+    case (trial)
+      1: return 4;
+      2: return 1;
+      default: return 0;
+    endcase
+  endfunction
+
+  // One write of a kind, with rst_n falling after core edge `offset` of the
+  // trial (edge 0 is the last one before reg_req rises), or with no reset at
+  // offset 0. Edges are counted from edge 0. reg_req stays up for `hold`
+  // reg_clk cycles after reg_ack is seen.
+  task automatic reset_write_trial(input int kind, input int trial, input int offset, input int hold,
+                                   output int sampled_edge, output int ack_edge, output bit acked_after,
+                                   output logic [31:0] read_value, output logic [31:0] wanted,
+                                   output bit held_at_fall, output bit ack_held, output int ack_rises);
+    logic [7:0] address;
+    logic [31:0] value, status;
+    int unsigned start, req_cycle, ack_cycle;
+    int waited, waited_reset, reads;
+    bit acked;
+    realtime acked_at;
+    int unsigned rises_before;
+    address = write_kind_address(kind, trial);
+    value = write_kind_value(kind, trial);
+    sampled_edge = 0;
+    ack_edge = 0;
+    ack_cycle = 0;
+    acked = 1'b0;
+    acked_at = 0.0;
+    held_at_fall = 1'b0;
+    ack_held = 1'b1;
+    write_reset_fell_at = 0.0;
+    write_trial_name = write_kind_name(kind);
+    if (kind == KIND_CTRL) enable_issued = 1'b1;
+    if (kind == KIND_STATUS) send_stray({2'b11, 6'(trial)});
+
+    // reg_req just after an aligned reg_clk edge
+    reg_align_ns = period_ns * 0.25;
+    reg_align_on = 1'b1;
+    do @(posedge reg_clk); while (!reg_rise_aligned);
+    #(0.1);
+    reg_align_on = 1'b0;
+    start = cycle;
+    rises_before = reg_ack_rises;
+    fork
+      begin
+        reg_write = 1'b1;
+        reg_addr = address;
+        reg_wdata = value;
+        reg_req = 1'b1;
+        req_cycle = cycle;
+        waited = 0;
+        do begin
+          @(posedge reg_clk);
+          #(0.1);
+          if (waited == 0) sampled_edge = int'(cycle - start);
+          waited++;
+        end while (!reg_ack && waited < 400);
+        if (reg_ack) begin
+          acked = 1'b1;
+          acked_at = reg_ack_rose_at;
+          ack_cycle = reg_ack_rose_cycle;
+          ack_edge = int'(reg_ack_rose_cycle - start);
+        end else
+          fail($sformatf("no reg_ack for the %s write of %h in a core reset trial", write_kind_name(kind), value));
+        repeat (hold) begin
+          @(posedge reg_clk);
+          #(0.1);
+          if (!reg_ack) ack_held = 1'b0;
+        end
+        reg_req = 1'b0;
+        waited = 0;
+        do begin @(posedge reg_clk); #(0.1); waited++; end while (reg_ack && waited < 800);
+        if (reg_ack) fail($sformatf("reg_ack stuck after the %s write in a core reset trial", write_kind_name(kind)));
+        note_access(1'b1, address, value, '0, req_cycle, ack_cycle, 1'b0);
+      end
+      if (offset > 0) begin
+        repeat (offset) @(posedge clk);
+        #(period_ns * RESET_FALL_PHASE);
+        write_reset_fell_at = $realtime;
+        held_at_fall = reg_req && reg_ack;
+        rst_n = 1'b0;
+        #(period_ns * 8);
+        rst_n = 1'b1;
+
+        // A write of ENABLE not yet acknowledged is due after the clear, so the
+        // port checks take ENABLE as set once the core is out of reset.
+        if (kind == KIND_CTRL && !(acked && acked_at < write_reset_fell_at)) begin
+          waited_reset = 0;
+          while (!mac_rsp_ready && waited_reset < 100) begin @(negedge clk); waited_reset++; end
+          enable_issued = 1'b1;
+        end
+      end
+    join
+    acked_after = offset > 0 && acked && acked_at > write_reset_fell_at;
+
+    // no request, so reg_ack must not rise again
+    if (hold > 0) repeat (HELD_QUIET_CYCLES) @(posedge reg_clk);
+    ack_rises = int'(reg_ack_rises - rises_before);
+
+    // INIT_DONE, then the register
+    reads = 0;
+    do begin
+      reg_read_word(REG_STATUS, status);
+      reads++;
+    end while (!status[0] && reads < 20);
+    if (!status[0]) fail($sformatf("STATUS.INIT_DONE never set after a core reset trial (STATUS %h)", status));
+
+    // The core reset clears STRAY_FILL as the write of 1 does, so a write
+    // performed after the clear and one that is lost both leave it 0, and a
+    // stray fill between reg_req and reg_ack may go either way. The STATUS
+    // trials show only that the access completes, that reg_ack stays low in
+    // the reset and that no bit is left set. A stray fill after reg_ack must
+    // then set the bit, so no write is performed after its reg_ack.
+    if (kind == KIND_STATUS) begin
+      wanted = 32'h1;
+      read_value = status & ~32'h4;
+      if (read_value !== wanted) return;
+      wanted = 32'h11;
+      send_stray({2'b11, 6'(trial + 32)});
+      wait_cycles(4);
+      reg_read_word(REG_STATUS, status);
+      read_value = status & ~32'h4;
+    end else begin
+      wanted = offset > 0 && !acked_after ? 32'h0 : value;
+      reg_read_word(address, read_value);
+    end
+  endtask
+
+  // what a trial's read-back shows
+  function automatic string write_verdict(int kind, bit acked_after, logic [31:0] read_value,
+                                          logic [31:0] wanted, logic [31:0] written);
+    if (read_value === wanted) begin
+      if (kind == KIND_STATUS) return "as wanted";
+      if (acked_after) return "held after the clear";
+      return "cleared";
+    end
+    if (kind != KIND_STATUS && acked_after && read_value === 32'h0) return "LOST";
+    if (kind != KIND_STATUS && !acked_after && read_value === written) return "KEPT through the reset";
+    return "WRONG";
+  endfunction
+
+  // The sweep of each kind starts with a write without a reset, which gives the
+  // edge of its reg_ack and so the extent of the sweep. A kind fails once, with
+  // its counts, so that every kind shows among the first failures.
+  task automatic register_write_resets();
+    int kind, offset, last, sampled_edge, ack_edge, plain_sampled, plain_ack, edge_index;
+    int trials, after_fall, held, before_fall, cleared, acks_before, total_trials, total_wrong;
+    int first_wrong, last_wrong, hold_trials, hold_cleared, ack_rises;
+    bit acked_after, held_at_fall, ack_held, trial_right;
+    logic [31:0] read_value, wanted, status;
+    string name, side, handshake;
+    int unsigned first_cycle;
+    realtime first_time;
+    first_cycle = cycle;
+    first_time = $realtime;
+    drv_enable = 1'b0;
+    write_resets_on = 1'b1;
+    reg_write_word(REG_CTRL, 32'h0);
+    enable_issued = 1'b0;
+    reg_read_word(REG_STATUS, status);
+    if (status[2] !== 1'b1) fail($sformatf("STATUS.IDLE not set before the core reset trials (STATUS %h)", status));
+    $display("register writes across core resets from cycle %0d: reg_clk rising %0.3f ns after clk, rst_n falling %0.3f ns after clk for 8 cycles",
+             cycle, period_ns * 0.25, period_ns * RESET_FALL_PHASE);
+    kind = 0;
+    offset = 0;
+    last = 0;
+    plain_sampled = 0;
+    plain_ack = 0;
+    trials = 0; after_fall = 0; held = 0; before_fall = 0; cleared = 0;
+    hold_trials = 0; hold_cleared = 0;
+    first_wrong = 0; last_wrong = 0;
+    acks_before = acks_in_core_reset;
+    total_trials = 0;
+    total_wrong = 0;
+    while (kind < WRITE_KINDS) begin
+      name = write_kind_name(kind);
+      reset_write_trial(kind, offset, offset, 0, sampled_edge, ack_edge, acked_after, read_value, wanted,
+                        held_at_fall, ack_held, ack_rises);
+
+      // edges counted from the last one before the reg_clk edge that samples reg_req
+      if (offset == 0) begin
+        plain_sampled = sampled_edge;
+        plain_ack = ack_edge - sampled_edge;
+        last = ack_edge + EDGES_PAST_ACK;
+        if (last > WRITE_SWEEP_LIMIT) begin
+          fail($sformatf("%s write acknowledged %0d core edges after reg_req without a reset", name, ack_edge));
+          last = WRITE_SWEEP_LIMIT;
+        end
+        $display("%s write without a reset: reg_req rising after edge %0d, reg_ack at edge %0d; reads %h, %h wanted",
+                 name, -sampled_edge, plain_ack, read_value, wanted);
+        if (read_value !== wanted)
+          fail($sformatf("%s reads %h after a write of %h without a reset", name, read_value, wanted));
+      end else begin
+        edge_index = offset - sampled_edge;
+        trials++;
+        total_trials++;
+        if (acked_after) after_fall++;
+        else before_fall++;
+        if (read_value === wanted) begin
+          if (acked_after) held++;
+          else cleared++;
+        end else begin
+          if (total_wrong == 0 || first_wrong > edge_index) first_wrong = edge_index;
+          last_wrong = edge_index;
+          total_wrong++;
+        end
+        if (acked_after) side = "after";
+        else side = "before";
+        $display("%s write of %h, rst_n falling after edge %0d: reg_ack at edge %0d, %s rst_n fell; reads %h, %h wanted: %s",
+                 name, write_kind_value(kind, offset), edge_index, ack_edge - sampled_edge, side,
+                 read_value, wanted, write_verdict(kind, acked_after, read_value, wanted, write_kind_value(kind, offset)));
+      end
+      if (offset < last) begin
+        offset++;
+        continue;
+      end
+
+      // reg_req held past reg_ack, rst_n falling before reg_req does
+      for (int n = 0; n < HELD_TRIALS; n++) begin
+        reset_write_trial(kind, last + 1 + n, plain_sampled + plain_ack + held_fall_edge(n), held_cycles(n),
+                          sampled_edge, ack_edge, acked_after, read_value, wanted, held_at_fall, ack_held, ack_rises);
+        hold_trials++;
+        total_trials++;
+        if (!held_at_fall)
+          fail($sformatf("%s write held past reg_ack: rst_n fell with reg_req or reg_ack low", name));
+        if (!ack_held)
+          fail($sformatf("%s write held past reg_ack: reg_ack fell while reg_req was high", name));
+        if (ack_rises != 1)
+          fail($sformatf("%s write held past reg_ack: reg_ack rose %0d times for one write", name, ack_rises));
+        trial_right = held_at_fall && ack_held && ack_rises == 1 && !acked_after && read_value === wanted;
+        if (trial_right) hold_cleared++;
+        else total_wrong++;
+        if (!held_at_fall) handshake = "rst_n fell outside the hold";
+        else if (!ack_held) handshake = "reg_ack FELL before reg_req";
+        else if (ack_rises != 1) handshake = $sformatf("reg_ack ROSE %0d times", ack_rises);
+        else handshake = "reg_ack high until reg_req fell, rose once";
+        $display("%s write of %h held to reg_clk edge %0d past reg_ack, rst_n falling after edge %0d: reg_ack at edge %0d, %s; reads %h, %h wanted: %s",
+                 name, write_kind_value(kind, last + 1 + n), held_cycles(n), plain_ack + held_fall_edge(n),
+                 ack_edge - sampled_edge, handshake, read_value, wanted,
+                 write_verdict(kind, acked_after, read_value, wanted, write_kind_value(kind, last + 1 + n)));
+      end
+
+      // the kind's counts
+      $display("core resets across %s writes: %0d trials, rst_n falling after edges %0d to %0d (reg_ack at edge %0d without a reset): %0d acknowledged after rst_n fell, %0d as wanted; %0d acknowledged before, %0d as wanted; reg_ack rose in the reset %0d times; %0d held past reg_ack, %0d as wanted",
+               name, trials, 1 - plain_sampled, last - plain_sampled, plain_ack,
+               after_fall, held, before_fall, cleared, acks_in_core_reset - acks_before, hold_trials, hold_cleared);
+      if (held != after_fall)
+        fail($sformatf("core resets across %s writes: %0d of the %0d writes acknowledged after rst_n fell were lost or read back wrong after the clear",
+                       name, after_fall - held, after_fall));
+      if (cleared != before_fall)
+        fail($sformatf("core resets across %s writes: %0d of the %0d writes acknowledged before rst_n fell were not cleared by the reset",
+                       name, before_fall - cleared, before_fall));
+      if (hold_cleared != hold_trials)
+        fail($sformatf("core resets across %s writes: %0d of the %0d writes held past reg_ack were not cleared by the reset or broke the handshake",
+                       name, hold_trials - hold_cleared, hold_trials));
+      if (held != after_fall || cleared != before_fall)
+        $display("core resets across %s writes: wrong from rst_n falling after edge %0d to edge %0d", name, first_wrong, last_wrong);
+      if (acks_in_core_reset != acks_before)
+        fail($sformatf("core resets across %s writes: reg_ack rose while rst_n was low in %0d trials",
+                       name, acks_in_core_reset - acks_before));
+      kind++;
+      offset = 0;
+      trials = 0; after_fall = 0; held = 0; before_fall = 0; cleared = 0;
+      hold_trials = 0; hold_cleared = 0;
+      acks_before = acks_in_core_reset;
+    end
+    write_resets_on = 1'b0;
+    $display("register writes across core resets: %0d trials, %0d wrong, %0d cycles (%0.1f us)",
+             total_trials, total_wrong, cycle - first_cycle, ($realtime - first_time) / 1000.0);
+  endtask
+
   // configuration of each run
   task automatic configure();
     stray_round_count = 9;
@@ -2937,7 +3295,10 @@
       end
       "reset_core": begin
         bogus_per_mille = 10;
-        watchdog_cycles = 200000;
+        watchdog_cycles = 250000;
+      end
+      "reg_reset": begin
+        watchdog_cycles = 100000;
       end
       "reset_reg": begin
         rsp_ready_pct = 70;
@@ -3040,7 +3401,8 @@
     for (int k = 0; k < 8; k++) begin burst_active[k] = 0; isolated_seen[k] = 0; end
     for (int k = 0; k < 32768; k++) case_mem[k] = '0;
     if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
-    $readmemh({case_dir, "/", test_name, ".hex"}, case_mem);
+    // reg_reset has no stimulus of its own and starts up from the cases of reset_core
+    $readmemh({case_dir, "/", test_name == "reg_reset" ? "reset_core" : test_name, ".hex"}, case_mem);
     request_count = int'(param(P_COUNT));
     for (int n = 0; n < request_count; n++) position_of[int'(stim(n)[48:36])] = n;
     for (int k = 0; k < EVENT_KINDS; k++) begin event_count[k] = 0; event_mark[k] = 0; end
@@ -3090,6 +3452,7 @@
       "cm3":           begin drv_enable = 1'b1; cm3_sequence(1); end
       "stop_in_flight": run_stop_in_flight();
       "stop_reset":    run_stop_reset();
+      "reg_reset":     drv_done = 1'b1;
       "stray_fill", "stray_clear_edge", "stray_reset": drv_enable = 1'b1;
       default:         drv_enable = 1'b1;
     endcase
@@ -3106,6 +3469,7 @@
     wait_drain();
     wait_cycles(200);
     wait_idle();
+    if (test_name == "reset_core" || test_name == "reg_reset") register_write_resets();
 
     if (test_name == "workload") begin
       int pct;
