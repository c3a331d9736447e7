diff --git a/model/icc_ref.py b/model/icc_ref.py
index d5231bb..9c7a719 100644
--- a/model/icc_ref.py
+++ b/model/icc_ref.py
@@ -204,18 +204,87 @@ class CounterModel:
         return counter_response(False, request_id, leaf.major, leaf.minors[slot]), overflow
 
 
+# key-ID way reservation of the final revision
+
+KEY_IDS = 64
+KEY_GROUPS = 16
+KEY_WAYS_BASE = 0x60
+GROUP_MISS_BASE = 0x84
+
+
+def key_group(key):
+    """Group of a key ID in the miss counts: key ID bits 5:2."""
+    return (key >> 2) & 0xF
+
+
+class WayReservation:
+    """Way table and group miss counts as the register port sees them.
+
+    Key `k` has its 4-bit mask in word `k // 8` of the table at bits
+    `4 (k % 8) + 3 : 4 (k % 8)`. A mask of zero allows every way. The counts
+    wrap at 2^32. A core reset clears both, a register reset alone does not.
+    """
+
+    def __init__(self):
+        self.masks = [0] * KEY_IDS
+        self.misses = [0] * KEY_GROUPS
+
+    def reset(self):
+        self.masks = [0] * KEY_IDS
+        self.misses = [0] * KEY_GROUPS
+
+    def allowed(self, key):
+        mask = self.masks[key & MASK6]
+        return [mask == 0 or bool((mask >> way) & 1) for way in range(4)]
+
+    def count_miss(self, key):
+        group = key_group(key)
+        self.misses[group] = (self.misses[group] + 1) & MASK32
+
+    @staticmethod
+    def decode(address):
+        """('ways', word) or ('misses', group) of a register address, or None."""
+        if KEY_WAYS_BASE <= address < KEY_WAYS_BASE + 32 and address % 4 == 0:
+            return "ways", (address - KEY_WAYS_BASE) // 4
+        if GROUP_MISS_BASE <= address < GROUP_MISS_BASE + 4 * KEY_GROUPS and address % 4 == 0:
+            return "misses", (address - GROUP_MISS_BASE) // 4
+        return None
+
+    def write(self, address, value):
+        location = self.decode(address)
+        assert location is not None, "no way register at 0x%02x" % address
+        kind, number = location
+        if kind == "ways":
+            for n in range(8):
+                self.masks[8 * number + n] = (value >> (4 * n)) & 0xF
+        else:
+            self.misses[number] = value & MASK32
+
+    def read(self, address):
+        location = self.decode(address)
+        assert location is not None, "no way register at 0x%02x" % address
+        kind, number = location
+        if kind == "ways":
+            return sum(self.masks[8 * number + n] << (4 * n) for n in range(8))
+        return self.misses[number]
+
+
 class ReplacementModel:
     """Ways, dirty bits and pseudo-LRU tree of the bank sets, as the interface
     specification's section Replacement states them.
 
     Requests are applied in acceptance order. A miss claims its victim way
     until `install` is called for it, so misses whose fills are held can be
-    modelled. A set starts empty, as after a core reset.
+    modelled. A set starts empty, as after a core reset. With a way table, a
+    miss takes its victim among the ways that its key ID allows, using the
+    masks at the time the request is applied. A miss with no eligible way
+    would wait in its bank, which the model does not follow, so it stops there.
     """
 
-    def __init__(self):
+    def __init__(self, table=None):
         self.sets = {}
         self.pending = []
+        self.table = table
 
     def state(self, leaf):
         key = (bank_of(leaf), set_of(leaf))
@@ -232,8 +301,8 @@ class ReplacementModel:
         state["tree"] = tree
 
     @staticmethod
-    def victim(state):
-        eligible = [not claimed for claimed in state["claimed"]]
+    def victim(state, allowed=(True,) * 4):
+        eligible = [ok and not claimed for ok, claimed in zip(allowed, state["claimed"])]
         for way in range(4):
             if eligible[way] and state["ways"][way] is None:
                 return way
@@ -246,7 +315,7 @@ class ReplacementModel:
             return 3 if (eligible[3] if tree & 4 else not eligible[2]) else 2
         return 1 if (eligible[1] if tree & 2 else not eligible[0]) else 0
 
-    def access(self, leaf, write):
+    def access(self, leaf, write, key=0):
         """'hit', 'join' or 'miss', with the victim leaf (or None) and its dirty bit."""
         state = self.state(leaf)
         for record in self.pending:
@@ -259,7 +328,8 @@ class ReplacementModel:
                 self.touch(state, way)
                 state["dirty"][way] |= write
                 return "hit", None, False
-        way = self.victim(state)
+        allowed = self.table.allowed(key) if self.table is not None else (True,) * 4
+        way = self.victim(state, allowed)
         assert way is not None, "no eligible way"
         old, dirty = state["ways"][way], state["dirty"][way]
         self.touch(state, way)
@@ -305,6 +375,30 @@ def _self_test():
     for leaf in (leaves[2], leaves[0]):
         assert plru.access(leaf, False)[0] == "hit"
     assert plru.access(leaves[4], False) == ("miss", leaves[3], True)
+    plru.install()
+
+    # a key restricted to ways 0 and 1 evicts there, another key follows the tree
+    ways = WayReservation()
+    ways.write(KEY_WAYS_BASE + 4, 0x0003_0000)
+    assert ways.masks[12] == 3 and ways.allowed(12) == [True, True, False, False]
+    assert ways.allowed(13) == [True] * 4
+    assert ways.read(KEY_WAYS_BASE + 4) == 0x0003_0000
+    reserved = ReplacementModel(ways)
+    leaves = [leaf_address(3, 7, tag) >> 12 for tag in range(6)]
+    for leaf in leaves[:4]:
+        assert reserved.access(leaf, False, key=13)[0] == "miss"
+        reserved.install()
+    assert reserved.access(leaves[0], False, key=13)[0] == "hit"
+    assert reserved.access(leaves[1], False, key=13)[0] == "hit"
+    assert reserved.access(leaves[4], False, key=12) == ("miss", leaves[0], False)
+    assert reserved.access(leaves[5], False, key=12) == ("miss", leaves[1], False)
+
+    # group counts wrap and take writes
+    ways.write(GROUP_MISS_BASE + 4 * 3, MASK32)
+    ways.count_miss(12)
+    ways.count_miss(13)
+    assert ways.read(GROUP_MISS_BASE + 12) == 1
+    assert WayReservation.decode(0x80) is None and WayReservation.decode(0xC4) is None
 
 
 if __name__ == "__main__":
diff --git a/rtl/top/icc_ingress.sv b/rtl/top/icc_ingress.sv
index c60a9d6..bf6e37f 100644
--- a/rtl/top/icc_ingress.sv
+++ b/rtl/top/icc_ingress.sv
@@ -17,6 +17,9 @@ module icc_ingress #(
   input  logic        enable,
   input  logic        init_done,
 
+  // allowed-way masks of the 64 key IDs, key k at bits 4k+3:4k
+  input  logic [255:0] key_ways,
+
   // walk commands
   input  logic        command_request,
   input  logic [1:0]  command_code,
@@ -42,6 +45,7 @@ module icc_ingress #(
   logic [7:0] bank_open;
   logic [7:0] bank_spare;
   logic       ready_d;
+  logic [3:0] way_mask;
 
   assign cnt_req_ready = ready_q & rst_n;
   assign accept        = cnt_req_valid & cnt_req_ready;
@@ -93,12 +97,20 @@ module icc_ingress #(
     end
   end
 
+  // look up the way mask of the request's key ID
+  assign way_mask = key_ways[{cnt_req_data[54:49], 2'b00} +: 4];
+
+  // The mask bits are loaded in every cycle in which the port is ready, whatever its valid, so
+  // that the late port inputs pass only the table's multiplexer and one gate. A bank reads them
+  // only with a request, and a walk command, sent while the port is not ready, gets zero.
   always_ff @(posedge clk) begin
+    req_data[11:8] <= ready_q ? way_mask : 4'b0000;
     if (accept) begin
-      req_data <= {cnt_req_data[11:6], cnt_req_data[35:15], cnt_req_data[48:36], 4'b0000,
-                   cnt_req_data[54:49], cnt_req_data[55], 1'b0};
+      req_data[51:12] <= {cnt_req_data[11:6], cnt_req_data[35:15], cnt_req_data[48:36]};
+      req_data[7:0]   <= {cnt_req_data[54:49], cnt_req_data[55], 1'b0};
     end else if (command_ack) begin
-      req_data <= {46'b0, command_entry, command_code, 1'b1};
+      req_data[51:12] <= '0;
+      req_data[7:0]   <= {2'b0, command_entry, command_code, 1'b1};
     end
   end
 
diff --git a/rtl/top/icc_reg_file.sv b/rtl/top/icc_reg_file.sv
index 711e3b1..83d5694 100644
--- a/rtl/top/icc_reg_file.sv
+++ b/rtl/top/icc_reg_file.sv
@@ -15,29 +15,50 @@ module icc_reg_file (
   output logic        enable,
   output logic        root_clear,
   output logic [31:0] dram_base,
+  output logic [255:0] key_ways,
 
   // status and counts
   input  logic        init_done,
   input  logic        idle,
   input  logic        integrity_error,
   input  logic        miss,
+  input  logic [3:0]  miss_group,
   input  logic        root_valid,
   input  logic [63:0] root_major
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h1CC0_0100;
 
+  // word addresses of the way table and the group miss counts
+  localparam logic [7:0] KEY_WAYS_BASE   = 8'h60;
+  localparam logic [7:0] GROUP_MISS_BASE = 8'h84;
+
   logic        error_flag_q;
   logic [31:0] error_count_q;
   logic [31:0] miss_count_q;
   logic        write_ctrl;
   logic        write_status;
   logic        write_base;
+  logic [31:0] ways_q [8];
+  logic [31:0] group_miss_q [16];
+  logic [31:0] group_next;
+  logic [7:0]  write_ways;
+  logic [15:0] write_group;
 
   assign write_ctrl   = access && access_write && (access_address == 8'h04);
   assign write_status = access && access_write && (access_address == 8'h08);
   assign write_base   = access && access_write && (access_address == 8'h0C);
 
+  // decode writes of the way table and the group counts
+  always_comb begin
+    for (int n = 0; n < 8; n++) begin
+      write_ways[n] = access && access_write && (access_address == KEY_WAYS_BASE + 8'(4 * n));
+    end
+    for (int g = 0; g < 16; g++) begin
+      write_group[g] = access && access_write && (access_address == GROUP_MISS_BASE + 8'(4 * g));
+    end
+  end
+
   // control and base
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -77,6 +98,46 @@ module icc_reg_file (
     end
   end
 
+  // hold the way table, eight keys per word
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      for (int n = 0; n < 8; n++) begin
+        ways_q[n] <= '0;
+      end
+    end else begin
+      for (int n = 0; n < 8; n++) begin
+        if (write_ways[n])
+          ways_q[n] <= access_wdata;
+      end
+    end
+  end
+
+  // hand the table to ingress, key k at bits 4k+3:4k
+  always_comb begin
+    for (int n = 0; n < 8; n++) begin
+      key_ways[32 * n +: 32] = ways_q[n];
+    end
+  end
+
+  // Misses of the sixteen key-ID groups share one incrementer, because at most one response
+  // passes the channel mouth per cycle. A write wins over a miss counted at the same edge.
+  assign group_next = group_miss_q[miss_group] + 32'd1;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      for (int g = 0; g < 16; g++) begin
+        group_miss_q[g] <= '0;
+      end
+    end else begin
+      for (int g = 0; g < 16; g++) begin
+        if (write_group[g])
+          group_miss_q[g] <= access_wdata;
+        else if (miss && (miss_group == 4'(g)))
+          group_miss_q[g] <= group_next;
+      end
+    end
+  end
+
   // read
   always_comb begin
     case (access_address)
@@ -90,6 +151,14 @@ module icc_reg_file (
       8'h1C:   access_rdata = root_valid ? root_major[63:32] : 32'b0;
       default: access_rdata = 32'b0;
     endcase
+    for (int n = 0; n < 8; n++) begin
+      if (access_address == KEY_WAYS_BASE + 8'(4 * n))
+        access_rdata = ways_q[n];
+    end
+    for (int g = 0; g < 16; g++) begin
+      if (access_address == GROUP_MISS_BASE + 8'(4 * g))
+        access_rdata = group_miss_q[g];
+    end
   end
 
 endmodule
diff --git a/rtl/top/icc_rsp_return.sv b/rtl/top/icc_rsp_return.sv
index 458da92..709701d 100644
--- a/rtl/top/icc_rsp_return.sv
+++ b/rtl/top/icc_rsp_return.sv
@@ -27,6 +27,7 @@ module icc_rsp_return (
   // accounting
   input  logic        accept,
   output logic        miss,
+  output logic [3:0]  miss_group,
   output logic        idle
 );
 
@@ -132,6 +133,11 @@ module icc_rsp_return (
     end
   end
 
+  // keep the key-ID group beside the miss
+  always_ff @(posedge clk) begin
+    miss_group <= item_data[89:86];
+  end
+
   // follow the granted bank to its item
   always_ff @(posedge clk) begin
     grant_bank_q  <= grant_bank;
diff --git a/rtl/top/icc_top.sv b/rtl/top/icc_top.sv
index e645385..1a30905 100644
--- a/rtl/top/icc_top.sv
+++ b/rtl/top/icc_top.sv
@@ -84,6 +84,7 @@ module icc_top (
   logic        accept;
   logic        credits_full;
   logic        miss;
+  logic [3:0]  miss_group;
   logic        return_idle;
   logic        job_push;
   logic [38:0] job_data;
@@ -156,6 +157,7 @@ module icc_top (
   logic        enable;
   logic        root_clear;
   logic [31:0] dram_base;
+  logic [255:0] key_ways;
   logic        root_valid;
   logic [63:0] root_major;
   logic        block_idle;
@@ -195,6 +197,7 @@ module icc_top (
     .cnt_req_data    (cnt_req_data),
     .enable          (enable),
     .init_done       (init_done),
+    .key_ways        (key_ways),
     .command_request (command_request),
     .command_code    (command_code),
     .command_entry   (command_entry),
@@ -407,6 +410,7 @@ module icc_top (
     .job_count     (job_count),
     .accept        (accept),
     .miss          (miss),
+    .miss_group    (miss_group),
     .idle          (return_idle)
   );
 
@@ -621,10 +625,12 @@ module icc_top (
     .enable          (enable),
     .root_clear      (root_clear),
     .dram_base       (dram_base),
+    .key_ways        (key_ways),
     .init_done       (init_done),
     .idle            (block_idle),
     .integrity_error (integrity_error),
     .miss            (miss),
+    .miss_group      (miss_group),
     .root_valid      (root_valid),
     .root_major      (root_major)
   );
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 9d17313..3532e91 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -82,6 +82,7 @@ class Case:
         self.name = name
         self.rng = random.Random(seed)
         self.model = ref.CounterModel()
+        self.ways = ref.WayReservation()
         self.entries = []
         self.expected = []
         self.reenc = []
@@ -165,9 +166,12 @@ class Case:
     def write(self, leaf, slot, **kwargs):
         return self.request(True, line_address(leaf, slot), **kwargs)
 
-    def predicted(self, plru, write, leaf, slot, install=True, **kwargs):
+    def predicted(self, plru, write, leaf, slot, install=True, key=None, **kwargs):
         """A request alone in flight whose hit or miss and victim the testbench checks."""
-        kind, victim, dirty = plru.access(leaf, write)
+        # draw the key as request() would, so the victim follows its mask
+        if key is None:
+            key = self.rng.randrange(64)
+        kind, victim, dirty = plru.access(leaf, write, key)
         assert kind != "join"
         if install:
             plru.install()
@@ -175,9 +179,10 @@ class Case:
         if kind == "miss":
             outcome |= 1 << 92
             self.misses_predicted += 1
+            self.ways.count_miss(key)
             if dirty:
                 outcome |= (1 << 94) | ((victim & 0xFFFFFF) << 104)
-        return self.request(write, line_address(leaf, slot), drain=True, outcome=outcome, **kwargs)
+        return self.request(write, line_address(leaf, slot), drain=True, outcome=outcome, key=key, **kwargs)
 
     def sync(self, code):
         self.pending_flags["sync"] = code
@@ -186,6 +191,7 @@ class Case:
         """Start the stream after a core reset, with the protected state lost."""
         self.bases.append(dram_base)
         self.model.reset()
+        self.ways.reset()
         self.last_of_leaf = {}
         self.written = {}
         self.pending_flags["phase_start"] = True
@@ -563,7 +569,7 @@ def case_waiting_lists(case, key, id_mask, first_set, tag):
 
 def case_replacement(case, sets):
     """Victim choice in fresh sets of every bank, each request alone in flight."""
-    plru = ref.ReplacementModel()
+    plru = ref.ReplacementModel(case.ways)
     orders = list(itertools.permutations(range(4)))
     for bank in range(8):
         for set_index in sets:
@@ -600,9 +606,11 @@ def case_replacement(case, sets):
         case.predicted(plru, False, joined[2], 5)
         case.predicted(plru, True, joined[4], 5, install=False)
         for n in range(2 + bank % 2):
-            assert plru.access(joined[4], n == 0)[0] == "join"
+            key = case.rng.randrange(64)
+            assert plru.access(joined[4], n == 0, key)[0] == "join"
             case.misses_predicted += 1
-            case.request(n == 0, line_address(joined[4], 6 + n))
+            case.ways.count_miss(key)
+            case.request(n == 0, line_address(joined[4], 6 + n), key=key)
         plru.install()
         for leaf in (joined[5], joined[6], joined[3], joined[1]):
             case.predicted(plru, True, leaf, 5)
