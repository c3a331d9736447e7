// Taurage-ICC top-level testbench

`timescale 1ns/1ps

module icc_tb;

  // case file layout, shared with the case generator
  localparam int STIM_BASE    = 'h0000;
  localparam int EXPECT_BASE  = 'h2000;
  localparam int REENC_BASE   = 'h4000;
  localparam int CORRUPT_BASE = 'h7E00;
  localparam int PARAM_BASE   = 'h7F00;
  localparam int P_COUNT      = 'h00;
  localparam int P_REENC      = 'h01;
  localparam int P_CORRUPT    = 'h02;
  localparam int P_PHASES     = 'h03;
  localparam int P_MAC        = 'h04;
  localparam int P_BASE       = 'h10;
  localparam int P_EXPECT     = 'h20;
  localparam int P_RESET_AT   = 'h30;

  localparam logic [31:0] ID_VALUE = 32'h1CC0_0100;
  localparam logic [63:0] MAC_KEY  = 64'h5A17_C0DE_0BAD_F00D;
  localparam logic [63:0] MAC_MULT = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [31:0] OFFSET_L1 = 32'h0100_0000;
  localparam logic [31:0] OFFSET_L2 = 32'h0104_0000;
  localparam logic [31:0] OFFSET_L3 = 32'h0104_1000;
  localparam logic [31:0] TREE_END  = 32'h0104_1040;

  localparam int REG_ID = 'h00, REG_CTRL = 'h04, REG_STATUS = 'h08, REG_BASE = 'h0C;
  localparam int REG_ERRORS = 'h10, REG_MISSES = 'h14, REG_ROOT_LO = 'h18, REG_ROOT_HI = 'h1C;

  // node fetch and MAC ports
  localparam int FILL_ENTRIES = 5;
  localparam int FETCH_LIMIT  = 41;
  localparam int MAC_LIMIT    = 5;
  localparam int QUEUE_DEPTH  = 64;

  // clocks and resets
  real period_ns = 1.25;
  real reg_half_ns = 5.0;
  real reg_phase_ns = 3.37;
  real reg_shift_ns = 0.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // ports
  logic          cnt_req_valid = 1'b0;
  wire           cnt_req_ready;
  logic [55:0]   cnt_req_data = '0;
  wire           cnt_rsp_valid;
  logic          cnt_rsp_ready = 1'b0;
  wire  [83:0]   cnt_rsp_data;
  wire           dram_req_valid;
  logic          dram_req_ready = 1'b0;
  wire  [39:0]   dram_req_data;
  logic          dram_fill_valid = 1'b0;
  wire           dram_fill_ready;
  logic [519:0]  dram_fill_data = '0;
  wire           mac_req_valid;
  logic          mac_req_ready = 1'b0;
  wire  [559:0]  mac_req_data;
  logic          mac_rsp_valid = 1'b0;
  wire           mac_rsp_ready;
  logic [71:0]   mac_rsp_data = '0;
  wire           reenc_req_valid;
  logic          reenc_req_ready = 1'b0;
  wire  [99:0]   reenc_req_data;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [7:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [16:0]   scan_in = '0;
  wire  [16:0]   scan_out;

  // inputs staged for the falling edge
  logic          cnt_req_valid_d = 1'b0;
  logic [55:0]   cnt_req_data_d = '0;
  logic          cnt_rsp_ready_d = 1'b0;
  logic          dram_req_ready_d = 1'b0;
  logic          dram_fill_valid_d = 1'b0;
  logic [519:0]  dram_fill_data_d = '0;
  logic          mac_req_ready_d = 1'b0;
  logic          mac_rsp_valid_d = 1'b0;
  logic [71:0]   mac_rsp_data_d = '0;
  logic          reenc_req_ready_d = 1'b0;
  int            combinational_flags = 0;

  icc_top dut (
    .clk, .rst_n, .reg_clk, .reg_rst_n,
    .cnt_req_valid, .cnt_req_ready, .cnt_req_data,
    .cnt_rsp_valid, .cnt_rsp_ready, .cnt_rsp_data,
    .dram_req_valid, .dram_req_ready, .dram_req_data,
    .dram_fill_valid, .dram_fill_ready, .dram_fill_data,
    .mac_req_valid, .mac_req_ready, .mac_req_data,
    .mac_rsp_valid, .mac_rsp_ready, .mac_rsp_data,
    .reenc_req_valid, .reenc_req_ready, .reenc_req_data,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  // run settings
  string test_name = "workload";
  string case_dir;
  int unsigned seed = 1;
  int rsp_ready_pct = 100;
  int dram_ready_pct = 100;
  int fill_valid_pct = 100;
  int mac_ready_pct = 100;
  int mac_valid_pct = 100;
  int reenc_ready_pct = 100;
  int dram_lat_min = 4, dram_lat_max = 10;
  int mac_lat_min = 2, mac_lat_max = 6;
  int bogus_per_mille = 0;
  bit leaf_fetch_check = 1'b1;
  bit dram_hold = 1'b0;
  bit mac_hold = 1'b0;
  int unsigned watchdog_cycles = 200000;

  // case data
  logic [127:0] case_mem [0:32767];
  int request_count, reenc_count, corrupt_count, phase_count;
  int position_of [0:8191];

  // stream controls: events a request waits for, and holds it starts
  localparam int EVENT_LEAF_VERIFY  = 1;
  localparam int EVENT_LEAF_FILL    = 2;
  localparam int EVENT_WRITE_BACK   = 3;
  localparam int EVENT_REENC_DONE   = 4;
  localparam int EVENT_LEAF_SIGN    = 5;
  localparam int EVENT_KINDS        = 6;
  int unsigned event_count [0:EVENT_KINDS-1];
  int unsigned event_mark  [0:EVENT_KINDS-1];
  bit trigger_seen = 1'b0;
  int trigger_wait = 0;
  int unsigned dram_hold_until = 0;
  int unsigned mac_hold_until = 0;
  int unsigned reenc_hold_until = 0;
  int case_marks = 0;

  // bench state
  int unsigned cycle = 0;
  int fails = 0;
  int epoch = 0;
  bit checks_on = 1'b0;
  bit enable_issued = 1'b0;
  bit rst_fell = 1'b0;
  bit reg_rst_fell = 1'b0;
  bit reset_handled = 1'b0;
  int reset_events = 0;
  logic [31:0] dram_base = '0;
  bit enable_cleared = 1'b0;
  int unsigned ready_while_cleared = 0;
  int unsigned offered_while_cleared = 0;

  bit     issued   [0:8191];
  bit     answered [0:8191];
  bit     lost     [0:8191];
  int unsigned accept_cycle [0:8191];
  int unsigned accept_seq   [0:8191];
  bit     reenc_done [0:8191];
  int unsigned accepted_total = 0;
  int unsigned answered_total = 0;
  int outstanding = 0;
  int leaf_pending [bit [23:0]];

  int overflow_ids [0:255];
  int overflow_total = 0;
  bit reenc_consumed [0:1023];
  int reenc_record = -1;
  int reenc_next = 0;
  int reenc_seen = 0;

  // driver
  int drv_index = 0;
  bit drv_enable = 1'b0;
  bit drv_done = 1'b0;
  int drv_gap = 0;
  bit drv_loaded = 1'b0;
  int sync_at = 0;
  bit sync_release = 1'b0;
  bit phase_go = 1'b0;

  // figures
  int unsigned sust_first_rsp = 0;
  bit sust_started = 1'b0;
  int unsigned sust_last_rsp = 0;
  int unsigned window_responses = 0;
  bit shuffle_started = 1'b0;
  int unsigned shuffle_first_rsp = 0;
  int unsigned shuffle_responses = 0;
  int unsigned rotate_last_rsp = 0;
  int sust_latency_max = 0;
  int isolated_latency_max = 0;
  bit isolated_seen [0:7];
  int unsigned burst_last [0:7];
  bit burst_active [0:7];
  int bubbles = 0;
  int burst_responses = 0;

  // DRAM and MAC models
  logic [511:0] dram_mem [bit [31:0]];
  logic [69:0]  signed_pc [bit [31:0]];
  bit           corrupted [bit [31:0]];

  bit           fq_valid [0:QUEUE_DEPTH-1];
  int           fq_epoch [0:QUEUE_DEPTH-1];
  logic [7:0]   fq_tag   [0:QUEUE_DEPTH-1];
  logic [511:0] fq_node  [0:QUEUE_DEPTH-1];
  logic [31:0]  fq_addr  [0:QUEUE_DEPTH-1];
  int unsigned  fq_due   [0:QUEUE_DEPTH-1];
  int unsigned  fq_order [0:QUEUE_DEPTH-1];
  int           fill_cur = -1;
  bit           fill_bogus = 1'b0;
  int           dut_fetches = 0;
  int unsigned  fetch_order = 0;

  bit           mq_valid [0:QUEUE_DEPTH-1];
  int           mq_epoch [0:QUEUE_DEPTH-1];
  logic [7:0]   mq_tag   [0:QUEUE_DEPTH-1];
  logic [63:0]  mq_mac   [0:QUEUE_DEPTH-1];
  bit           mq_sign  [0:QUEUE_DEPTH-1];
  logic [31:0]  mq_addr  [0:QUEUE_DEPTH-1];
  logic [511:0] mq_node  [0:QUEUE_DEPTH-1];
  int unsigned  mq_due   [0:QUEUE_DEPTH-1];
  int unsigned  mq_order [0:QUEUE_DEPTH-1];
  int           mac_cur = -1;
  bit           mac_bogus = 1'b0;
  int           dut_macs = 0;
  int unsigned  mac_order = 0;

  // fetched copies waiting for their verify
  bit           landed_valid [0:QUEUE_DEPTH-1];
  logic [31:0]  landed_addr  [0:QUEUE_DEPTH-1];
  logic [511:0] landed_node  [0:QUEUE_DEPTH-1];

  // tag sequences, concurrency and reordering
  bit           sequencer_fetch_seen = 1'b0;
  logic [6:0]   sequencer_fetch_last = '0;
  bit           sequencer_mac_seen = 1'b0;
  logic [6:0]   sequencer_mac_last = '0;
  int           bank_fetches [0:7];
  int           bank_fetches_max [0:7];
  int           fetches_max = 0, macs_max = 0;
  int           fills_reordered = 0, results_reordered = 0;
  int           fill_wait = 0;
  int unsigned  fill_held_off = 0;
  bit           mac_ready_flagged = 1'b0;
  bit           tag_at_reset [0:255];
  int           tags_at_reset = 0, tags_reused = 0;
  int           rate_in_flight = 0, rate_served = 0;
  int           leaf_fetches_peak = 0;
  int unsigned  rate_cycles = 0;

  int fetch_count = 0, verify_count = 0, sign_count = 0, verify_fail_count = 0;

  // leaf fetches and leaf write-backs, for requests with a predicted outcome
  int unsigned leaf_fetch_total = 0, leaf_sign_total = 0;
  logic [23:0] last_leaf_fetch = '0, last_leaf_sign = '0;
  int unsigned fetch_snap [0:8191];
  int unsigned sign_snap  [0:8191];
  int predicted_checked = 0;
  int old_replies_after_reset = 0, bogus_sent = 0;
  int level1_major_signs = 0;
  logic [63:0] level3_parent_major_max = '0;
  int reg_accesses = 0;
  int unsigned reg_cycles_total = 0;

  // output monitors
  bit          prev_rsp_hold = 0, prev_dreq_hold = 0, prev_mreq_hold = 0, prev_reenc_hold = 0;
  logic [83:0] prev_rsp_data;
  logic [39:0] prev_dreq_data;
  logic [559:0] prev_mreq_data;
  logic [99:0] prev_reenc_data;
  bit          prev_reg_ack = 0, prev_reg_req = 0;
  logic [31:0] prev_reg_rdata;

  // report a mismatch
  function automatic void fail(string message);
    fails++;
    if (fails <= 30)
      $display("BENCH FAIL [%0d ns, cycle %0d] %s", int'($realtime), cycle, message);
  endfunction

  function automatic bit chance(int pct);
    return ($urandom % 100) < pct;
  endfunction

  // names of the directed cases, numbered as in the case generator
  function automatic string case_label(int number);
    case (number)
      // 22 to 26 are the final revision's
      27: return "ENABLE cleared with every entry fetching";
      28: return "requests queued behind a parked write";
      29: return "STATUS.IDLE with the ports quiet";
      1: return "replay overtaken";
      2: return "side register overflow";
      3: return "hit on a claimed way";
      4: return "stale dirty bit";
      5: return "claim through replay";
      6: return "re-MAC with a corrupt child";
      7: return "write-back before fetch";
      8: return "overflow behind a busy overflow buffer";
      9: return "held responses";
      10: return "waiting lists of every entry";
      11: return "victim choice";
      12: return "five entries busy";
      13: return "writes after a change of node";
      14: return "write-back before fetch under load";
      15: return "requests to leaves being fetched";
      16: return "sibling eviction under leaf fetches";
      17: return "level-1 overflow under leaf fetches";
      18: return "core reset with every entry fetching";
      19: return "forty fills held";
      20: return "every entry of every bank missing";
      21: return "parked write after a change of node";
      default: return "directed";
    endcase
  endfunction

  function automatic int between(int low, int high);
    return (high <= low) ? low : low + int'($urandom % (high - low + 1));
  endfunction

  // MAC function of the engine model
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] product;
    product = value * MAC_MULT;
    return product ^ (product >> 29);
  endfunction

  function automatic logic [63:0] mac_of(logic [31:0] address, logic [63:0] parent_major,
                                         logic [5:0] parent_minor, logic [447:0] counters);
    logic [63:0] value;
    value = mix(MAC_KEY ^ {32'h0, address});
    value = mix(value ^ parent_major);
    value = mix(value ^ {58'h0, parent_minor});
    for (int word = 0; word < 7; word++)
      value = mix(value ^ counters[64*word +: 64]);
    return value;
  endfunction

  // node layout
  function automatic logic [447:0] node_counters(logic [511:0] node);
    logic [447:0] counters;
    counters[447:384] = {node[255:224], node[127:96]};
    for (int q = 0; q < 4; q++)
      counters[96*q +: 96] = node[128*q +: 96];
    return counters;
  endfunction

  function automatic logic [63:0] node_mac(logic [511:0] node);
    return {node[511:480], node[383:352]};
  endfunction

  function automatic logic [511:0] make_node(logic [447:0] counters, logic [63:0] mac);
    logic [511:0] node;
    for (int q = 0; q < 4; q++)
      node[128*q +: 96] = counters[96*q +: 96];
    node[127:96]  = counters[415:384];
    node[255:224] = counters[447:416];
    node[383:352] = mac[31:0];
    node[511:480] = mac[63:32];
    return node;
  endfunction

  function automatic logic [511:0] initial_node(logic [31:0] address);
    return make_node('0, mac_of(address, '0, '0, '0));
  endfunction

  function automatic logic [511:0] read_node(logic [31:0] address);
    logic [511:0] node;
    // An associative read inside ?: creates the entry in Verilator, so test first.
    if (dram_mem.exists(address)) node = dram_mem[address];
    else node = initial_node(address);
    if (corrupted.exists(address))
      node[352 + address[4:0]] = ~node[352 + address[4:0]];
    return node;
  endfunction

  // level of a node address, -1 outside the tree
  function automatic int node_level(logic [31:0] address, output logic [23:0] index);
    logic [31:0] offset;
    offset = address - dram_base;
    index = '0;
    if (offset < OFFSET_L1) begin index = offset[23:0]; return 0; end
    if (offset < OFFSET_L2) begin index = 24'(offset - OFFSET_L1); return 1; end
    if (offset < OFFSET_L3) begin index = 24'(offset - OFFSET_L2); return 2; end
    if (offset < TREE_END)  begin index = 24'(offset - OFFSET_L3); return 3; end
    return -1;
  endfunction

  function automatic logic [511:0] random_node();
    logic [511:0] node;
    for (int word = 0; word < 16; word++)
      node[32*word +: 32] = $urandom;
    return node;
  endfunction

  function automatic logic [127:0] stim(int index);
    return case_mem[STIM_BASE + index];
  endfunction

  function automatic logic [127:0] expect_word(int index);
    return case_mem[EXPECT_BASE + index];
  endfunction

  // request IDs are not stream positions, so look the position up
  function automatic logic [127:0] stim_of(int id);
    return case_mem[STIM_BASE + position_of[id]];
  endfunction

  function automatic logic [127:0] expect_of(int id);
    return case_mem[EXPECT_BASE + position_of[id]];
  endfunction

  function automatic logic [127:0] param(int offset);
    return case_mem[PARAM_BASE + offset];
  endfunction

  function automatic bit outputs_quiet();
    return !cnt_req_ready && !cnt_rsp_valid && !dram_req_valid && !dram_fill_ready
        && !mac_req_valid && !mac_rsp_ready && !reenc_req_valid;
  endfunction

  // fetches and MAC requests of the current epoch in flight, by tag form (0 sequencer, 1 leaf, 2 both)
  function automatic int fetches_in_flight(int form);
    int count = 0;
    for (int k = 0; k < QUEUE_DEPTH; k++)
      if (fq_valid[k] && fq_epoch[k] == epoch && (form == 2 || int'(fq_tag[k][7]) == form)) count++;
    return count;
  endfunction

  function automatic int macs_in_flight(int form);
    int count = 0;
    for (int k = 0; k < QUEUE_DEPTH; k++)
      if (mq_valid[k] && mq_epoch[k] == epoch && (form == 2 || int'(mq_tag[k][7]) == form)) count++;
    return count;
  endfunction

  // Stray replies carry a tag one bit away from a tag in flight, in a form
  // that no request of the next few can carry, so no fetch or MAC request
  // issued while the stray reply waits can take it.
  function automatic logic [7:0] stray_fill_tag(logic [7:0] near);
    if (near[7:6] == 2'b10) return ($urandom % 2) ? (near | 8'h40) : {near[7:3], 3'(5 + $urandom % 3)};
    return near[6] ? (near ^ 8'h80) : (near ^ 8'h40);
  endfunction

  function automatic logic [7:0] stray_mac_tag(logic [7:0] near);
    if (near[7]) return near ^ (8'h04 << ($urandom % 5));
    return (near[6:2] != 0) ? (near ^ 8'h80) : (near ^ 8'h40);
  endfunction

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clock period %0.3f ns", period_ns);
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Stretch one low phase of reg_clk when a shift is requested, so the
  // register clock slides against clk without a glitch.
  initial begin
    #(reg_phase_ns);
    forever begin
      #(reg_half_ns) reg_clk = ~reg_clk;
      if (!reg_clk && reg_shift_ns > 0.0) begin
        #(reg_shift_ns);
        reg_shift_ns = 0.0;
      end
    end
  end

  // Apply the inputs at the falling edge, between the design's own edges, so a
  // ready output that follows an input combinationally shows up as a change.
  always @(negedge clk) begin : input_stage
    logic [2:0] readies_before;
    int resets_before;
    readies_before = {cnt_req_ready, dram_fill_ready, mac_rsp_ready};
    resets_before = reset_events;
    cnt_req_valid = cnt_req_valid_d;
    cnt_req_data = cnt_req_data_d;
    cnt_rsp_ready = cnt_rsp_ready_d;
    dram_req_ready = dram_req_ready_d;
    dram_fill_valid = dram_fill_valid_d;
    dram_fill_data = dram_fill_data_d;
    mac_req_ready = mac_req_ready_d;
    mac_rsp_valid = mac_rsp_valid_d;
    mac_rsp_data = mac_rsp_data_d;
    reenc_req_ready = reenc_req_ready_d;
    #(period_ns / 8.0);
    if (checks_on && rst_n && resets_before == reset_events
        && {cnt_req_ready, dram_fill_ready, mac_rsp_ready} != readies_before) begin
      combinational_flags++;
      fail($sformatf("ready output follows an input: cnt_req_ready %b->%b dram_fill_ready %b->%b mac_rsp_ready %b->%b",
                     readies_before[2], cnt_req_ready, readies_before[1], dram_fill_ready,
                     readies_before[0], mac_rsp_ready));
    end
  end

  always @(negedge rst_n) begin
    rst_fell = 1'b1;
    reset_events++;
  end
  always @(negedge reg_rst_n) reg_rst_fell = 1'b1;

  // clear bench state behind a core reset
  task automatic core_reset_state();
    int fetches, macs;
    fetches = fetches_in_flight(2);
    macs = macs_in_flight(2);
    for (int t = 0; t < 256; t++) tag_at_reset[t] = 1'b0;
    for (int k = 0; k < QUEUE_DEPTH; k++)
      if (fq_valid[k] && fq_epoch[k] == epoch) tag_at_reset[fq_tag[k]] = 1'b1;
    tags_at_reset += fetches;
    if (fetches + macs > 0)
      $display("core reset at cycle %0d with %0d fetches and %0d MAC requests in flight", cycle, fetches, macs);
    epoch++;
    enable_issued = 1'b0;
    for (int i = 0; i < 8192; i++)
      if (issued[i] && !answered[i]) lost[i] = 1'b1;
    outstanding = 0;
    leaf_pending.delete();
    for (int k = 0; k < QUEUE_DEPTH; k++) landed_valid[k] = 1'b0;
    for (int b = 0; b < 8; b++) bank_fetches[b] = 0;
    sequencer_fetch_seen = 1'b0;
    sequencer_mac_seen = 1'b0;
    mac_ready_flagged = 1'b0;
    fill_wait = 0;
    rate_in_flight = 0;
    dut_fetches = 0;
    dut_macs = 0;
    reenc_record = -1;
    reenc_next = 0;
    for (int i = 0; i < 8; i++) burst_active[i] = 1'b0;
  endtask

  // core clock domain: models, driver and checks
  always @(posedge clk) begin : core
    logic core_reset_seen;
    logic reset_new;
    logic [127:0] word;
    logic [127:0] expect_value;
    int id;
    cycle++;
    core_reset_seen = !rst_n || rst_fell;
    reset_new = core_reset_seen && !reset_handled;

    // port rules in reset and before ENABLE
    if (checks_on && core_reset_seen && !outputs_quiet())
      fail($sformatf("core port active in reset: req_ready %b rsp_valid %b dram_req %b fill_ready %b mac_req %b mac_rsp_ready %b reenc %b",
                     cnt_req_ready, cnt_rsp_valid, dram_req_valid, dram_fill_ready, mac_req_valid, mac_rsp_ready, reenc_req_valid));
    if (checks_on && !core_reset_seen && !enable_issued
        && (cnt_req_ready || cnt_rsp_valid || dram_req_valid || mac_req_valid || reenc_req_valid))
      fail($sformatf("core port active before ENABLE: req_ready %b rsp_valid %b dram_req %b mac_req %b reenc %b",
                     cnt_req_ready, cnt_rsp_valid, dram_req_valid, mac_req_valid, reenc_req_valid));

    // no request taken while software holds ENABLE at 0
    if (enable_cleared && !core_reset_seen) begin
      if (cnt_req_valid) offered_while_cleared++;
      if (cnt_req_ready) begin
        ready_while_cleared++;
        if (ready_while_cleared == 1)
          fail($sformatf("cnt_req_ready high while ENABLE is 0 (request %s)", cnt_req_valid ? "offered" : "not offered"));
      end
    end

    // valid outputs hold with stable data
    if (checks_on && !core_reset_seen) begin
      if (prev_rsp_hold && (!cnt_rsp_valid || cnt_rsp_data != prev_rsp_data))
        fail("cnt_rsp changed before it was accepted");
      if (prev_dreq_hold && (!dram_req_valid || dram_req_data != prev_dreq_data))
        fail("dram_req changed before it was accepted");
      if (prev_mreq_hold && (!mac_req_valid || mac_req_data != prev_mreq_data))
        fail("mac_req changed before it was accepted");
      if (prev_reenc_hold && (!reenc_req_valid || reenc_req_data != prev_reenc_data))
        fail("reenc_req changed before it was accepted");
    end
    prev_rsp_hold   = !core_reset_seen && cnt_rsp_valid && !cnt_rsp_ready;
    prev_dreq_hold  = !core_reset_seen && dram_req_valid && !dram_req_ready;
    prev_mreq_hold  = !core_reset_seen && mac_req_valid && !mac_req_ready;
    prev_reenc_hold = !core_reset_seen && reenc_req_valid && !reenc_req_ready;
    prev_rsp_data   = cnt_rsp_data;
    prev_dreq_data  = dram_req_data;
    prev_mreq_data  = mac_req_data;
    prev_reenc_data = reenc_req_data;

    // MAC results are always taken, and a fill that waits is taken once the landing buffers drain
    if (checks_on && !core_reset_seen && enable_issued && !mac_rsp_ready && !mac_ready_flagged) begin
      mac_ready_flagged = 1'b1;
      fail("mac_rsp_ready low while the core is out of reset");
    end
    if (!core_reset_seen && dram_fill_valid && !dram_fill_ready) begin
      fill_held_off++;
      if (!(mac_hold || cycle < mac_hold_until)) fill_wait++;
      if (fill_wait == 2000) fail("a fill waited 2,000 cycles at the port while the MAC results flowed");
    end else
      fill_wait = 0;
    if (rate_in_flight > 0) rate_cycles++;

    if (reset_new) begin
      core_reset_state();
      reset_handled = 1'b1;
    end

    // request accepted
    if (!core_reset_seen && cnt_req_valid && cnt_req_ready) begin
      id = int'(cnt_req_data[48:36]);
      issued[id] = 1'b1;
      accept_cycle[id] = cycle;
      accept_seq[id] = accepted_total;
      fetch_snap[id] = leaf_fetch_total;
      sign_snap[id] = leaf_sign_total;
      accepted_total++;
      outstanding++;
      if (leaf_pending.exists(cnt_req_data[35:12])) leaf_pending[cnt_req_data[35:12]]++;
      else leaf_pending[cnt_req_data[35:12]] = 1;
      if (expect_of(id)[85]) begin
        overflow_ids[overflow_total % 256] = id;
        overflow_total++;
      end
      begin
        logic [127:0] accepted_word;
        accepted_word = stim_of(id);
        for (int k = 0; k < EVENT_KINDS; k++) event_mark[k] = event_count[k];
        if (accepted_word[90:88] != 0) begin
          if (accepted_word[88]) dram_hold_until = cycle + 4 * int'(accepted_word[87:80]);
          if (accepted_word[89]) mac_hold_until = cycle + 4 * int'(accepted_word[87:80]);
          if (accepted_word[90]) reenc_hold_until = cycle + 4 * int'(accepted_word[87:80]);
        end
        if (accepted_word[95]) rate_in_flight++;
        // start the bursts afresh where the stream waits for nothing in flight
        if (accepted_word[64])
          for (int g = 0; g < 8; g++) burst_active[g] = 1'b0;
        if (accepted_word[103:96] != 0) begin
          case_marks++;
          $display("case %0d (%s) from request %0d at cycle %0d, %0d answered so far",
                   accepted_word[103:96], case_label(int'(accepted_word[103:96])), drv_index, cycle, answered_total);
        end
      end
      drv_index++;
      drv_loaded = 1'b0;
    end

    // response
    if (!core_reset_seen && cnt_rsp_valid && cnt_rsp_ready) begin
      id = int'(cnt_rsp_data[82:70]);
      expect_value = expect_of(id);
      if (!issued[id] || lost[id])
        fail($sformatf("response for request %0d that is not in flight", id));
      else if (answered[id])
        fail($sformatf("second response for request %0d", id));
      else begin
        int latency;
        answered[id] = 1'b1;
        answered_total++;
        outstanding--;
        leaf_pending[stim_of(id)[35:12]]--;
        if (cnt_rsp_data !== expect_value[83:0])
          fail($sformatf("request %0d (%s leaf %h line %0d): response err %b major %0d minor %0d, expected err %b major %0d minor %0d",
                         id, stim_of(id)[55] ? "write" : "read", stim_of(id)[35:12], stim_of(id)[11:6],
                         cnt_rsp_data[83], cnt_rsp_data[69:6], cnt_rsp_data[5:0],
                         expect_value[83], expect_value[69:6], expect_value[5:0]));
        if (expect_value[86] && !answered[expect_value[99:87]] && !lost[expect_value[99:87]])
          fail($sformatf("request %0d answered before the earlier request %0d to its leaf", id, expect_value[99:87]));
        for (int n = 0; n < overflow_total && n < 256; n++) begin
          int other;
          other = overflow_ids[n];
          if (!lost[other] && !reenc_done[other] && expect_of(other)[102:100] == expect_value[102:100]
              && stim_of(other)[35:12] == stim_of(id)[35:12] && accept_seq[other] <= accept_seq[id])
            fail($sformatf("request %0d answered before the re-encryption of overflow %0d in bank %0d was taken (%s page)",
                           id, other, expect_value[102:100],
                           stim_of(other)[35:12] == stim_of(id)[35:12] ? "same" : "another"));
        end
        latency = int'(cycle - accept_cycle[id]);
        word = stim_of(id);
        if (word[95]) begin
          rate_in_flight--;
          rate_served++;
        end

        // predicted hit or miss, and the victim written back
        if (word[91]) begin
          int unsigned fetches, signs;
          fetches = leaf_fetch_total - fetch_snap[id];
          signs = leaf_sign_total - sign_snap[id];
          predicted_checked++;
          if (word[92] && (fetches != 1 || last_leaf_fetch != word[35:12]))
            fail($sformatf("request %0d to leaf %h: predicted a miss, %0d leaf fetches while it was in flight",
                           id, word[35:12], fetches));
          if (!word[92] && fetches != 0)
            fail($sformatf("request %0d to leaf %h: predicted a hit, leaf %h fetched",
                           id, word[35:12], last_leaf_fetch));
          if (word[93] && word[94] && (signs != 1 || last_leaf_sign != word[127:104]))
            fail($sformatf("request %0d to leaf %h: predicted the eviction of dirty leaf %h, %0d leaf write-backs (last %h)",
                           id, word[35:12], word[127:104], signs, last_leaf_sign));
          if (word[93] && !word[94] && signs != 0)
            fail($sformatf("request %0d to leaf %h: predicted no dirty victim, leaf %h written back",
                           id, word[35:12], last_leaf_sign));
        end
        if (word[68]) begin
          if (!sust_started) begin
            sust_started = 1'b1;
            sust_first_rsp = cycle;
          end
          sust_last_rsp = cycle;
          if (!word[67] && latency > sust_latency_max) sust_latency_max = latency;
          if (!word[67] && !shuffle_started) begin
            shuffle_started = 1'b1;
            shuffle_first_rsp = cycle;
          end
          if (word[67]) rotate_last_rsp = cycle;
        end
        if (word[67]) begin
          if (latency > isolated_latency_max) isolated_latency_max = latency;
          isolated_seen[expect_value[102:100]] = 1'b1;
        end
        if (word[71:69] != 0) begin
          if (burst_active[word[71:69]])
            bubbles += int'(cycle - burst_last[word[71:69]]) - 1;
          burst_active[word[71:69]] = 1'b1;
          burst_last[word[71:69]] = cycle;
          burst_responses++;
        end
      end
      if (sust_started && cycle >= sust_first_rsp + 64 && cycle < sust_first_rsp + 64 + 2048)
        window_responses++;
      if (shuffle_started && cycle >= shuffle_first_rsp && cycle < shuffle_first_rsp + 512)
        shuffle_responses++;
    end

    // re-encryption transfer
    if (!core_reset_seen && reenc_req_valid && reenc_req_ready) begin
      logic [2:0] number;
      number = reenc_req_data[99:97];
      if (int'(number) != reenc_next)
        fail($sformatf("re-encryption transfer %0d where %0d was due", number, reenc_next));
      else begin
        if (number == 0) begin
          reenc_record = -1;
          for (int k = 0; k < reenc_count; k++)
            if (reenc_record < 0 && !reenc_consumed[k]
                && case_mem[REENC_BASE + 8*k][96:73] == reenc_req_data[96:73])
              reenc_record = k;
          if (reenc_record < 0)
            fail($sformatf("re-encryption header for page %h with no overflow due", reenc_req_data[96:73]));
          else if (!issued[int'(case_mem[REENC_BASE + 8*reenc_record + 5][12:0])])
            fail($sformatf("re-encryption of page %h before its overflowing write was accepted", reenc_req_data[96:73]));
        end
        if (reenc_record >= 0 && reenc_req_data !== case_mem[REENC_BASE + 8*reenc_record + int'(number)][99:0])
          fail($sformatf("re-encryption transfer %0d of page %h: %h, expected %h", number, reenc_req_data[96:73],
                         reenc_req_data, case_mem[REENC_BASE + 8*reenc_record + int'(number)][99:0]));
        reenc_next = (number == 4) ? 0 : reenc_next + 1;
        if (number == 4 && reenc_record >= 0) begin
          reenc_consumed[reenc_record] = 1'b1;
          reenc_done[int'(case_mem[REENC_BASE + 8*reenc_record + 5][12:0])] = 1'b1;
          reenc_seen++;
          event_count[EVENT_REENC_DONE]++;
          reenc_record = -1;
        end
      end
    end

    // fetch accepted, checked against what is in flight before this edge's replies
    if (!core_reset_seen && dram_req_valid && dram_req_ready) begin
      logic [31:0] address;
      logic [23:0] index;
      logic [7:0] tag;
      int level, slot, pending_here;
      address = dram_req_data[31:0];
      tag = dram_req_data[39:32];
      level = node_level(address, index);
      fetch_count++;
      if (level == 0) begin
        leaf_fetch_total++;
        last_leaf_fetch = index;
      end
      if (level < 0) fail($sformatf("fetch of %h outside the tree (DRAM_BASE %h)", address, dram_base));

      // tag forms
      if (tag[7:6] == 2'b11)
        fail($sformatf("fetch of %h with tag %h, which has no form", address, tag));
      else if (tag[7]) begin
        if (level != 0)
          fail($sformatf("leaf fetch tag %h on node %h of level %0d", tag, address, level));
        else if (tag[5:3] != index[2:0])
          fail($sformatf("leaf %h of bank %0d fetched with tag %h of bank %0d", index, index[2:0], tag, tag[5:3]));
        if (tag[2:0] >= FILL_ENTRIES)
          fail($sformatf("fetch tag %h names entry %0d", tag, tag[2:0]));
      end else begin
        if (sequencer_fetch_seen && tag[6:0] != sequencer_fetch_last + 7'd1)
          fail($sformatf("sequencer fetch tag %h after %h", tag, sequencer_fetch_last));
        sequencer_fetch_seen = 1'b1;
        sequencer_fetch_last = tag[6:0];
      end

      // against the fetches and write-backs in flight
      for (int k = 0; k < QUEUE_DEPTH; k++)
        if (fq_valid[k] && fq_epoch[k] == epoch) begin
          if (fq_tag[k] == tag)
            fail($sformatf("fetch of %h with tag %h while the fetch of %h with that tag is in flight", address, tag, fq_addr[k]));
          if (fq_addr[k] == address)
            fail($sformatf("second fetch of node %h (level %0d) while one is in flight", address, level));
        end
      if (fetches_in_flight(2) >= FETCH_LIMIT)
        fail($sformatf("fetch of %h with %0d fetches in flight", address, fetches_in_flight(2)));
      if (!tag[7] && fetches_in_flight(0) > 0)
        fail($sformatf("sequencer fetch of %h (tag %h) while another sequencer fetch is in flight", address, tag));
      for (int k = 0; k < QUEUE_DEPTH; k++)
        if (mq_valid[k] && mq_sign[k] && mq_epoch[k] == epoch) begin
          if (mq_addr[k] == address)
            fail($sformatf("fetch of node %h (level %0d) before the result of its write-back", address, level));
          if (!tag[7])
            fail($sformatf("sequencer fetch of %h while the write-back of %h is in flight", address, mq_addr[k]));
        end

      // a leaf by a request to it, or as a child of a re-MAC
      pending_here = 0;
      if (leaf_pending.exists(index)) pending_here = leaf_pending[index];
      if (level == 0 && tag[7] && pending_here <= 0)
        fail($sformatf("fetch of leaf %h with no request to it in flight", index));
      if (level == 0 && !tag[7]) begin
        if (leaf_fetch_check)
          fail($sformatf("sequencer fetch of leaf %h in a run without a re-MAC of leaves", index));
        if (fetches_in_flight(1) > 0)
          fail($sformatf("re-MAC fetch of leaf %h while %0d leaf fetches are in flight", index, fetches_in_flight(1)));
      end

      slot = -1;
      for (int k = QUEUE_DEPTH - 1; k >= 0; k--) if (!fq_valid[k]) slot = k;
      if (slot < 0) fail("fill queue full");
      else begin
        fq_valid[slot] = 1'b1;
        fq_epoch[slot] = epoch;
        fq_tag[slot] = tag;
        fq_node[slot] = read_node(address);
        fq_addr[slot] = address;
        fq_due[slot] = cycle + between(dram_lat_min, dram_lat_max);
        fq_order[slot] = fetch_order++;
      end
      dut_fetches++;
      if (dut_fetches > fetches_max) fetches_max = dut_fetches;
      if (level == 0) begin
        int leaves;
        bank_fetches[index[2:0]]++;
        if (bank_fetches[index[2:0]] > bank_fetches_max[index[2:0]]) bank_fetches_max[index[2:0]] = bank_fetches[index[2:0]];
        leaves = 0;
        for (int b = 0; b < 8; b++) leaves += bank_fetches[b];
        if (leaves > leaf_fetches_peak) leaf_fetches_peak = leaves;
      end
      if (tag_at_reset[tag]) begin
        tag_at_reset[tag] = 1'b0;
        tags_reused++;
      end
    end

    // MAC request accepted
    if (!core_reset_seen && mac_req_valid && mac_req_ready) begin
      logic [1:0] operation;
      logic [7:0] tag;
      logic [31:0] address;
      logic [63:0] parent_major;
      logic [5:0] parent_minor;
      logic [447:0] counters;
      logic [63:0] mac;
      logic [23:0] index;
      int level, slot;
      operation = mac_req_data[559:558];
      tag = mac_req_data[557:550];
      address = mac_req_data[549:518];
      parent_major = mac_req_data[517:454];
      parent_minor = mac_req_data[453:448];
      counters = mac_req_data[447:0];
      mac = mac_of(address, parent_major, parent_minor, counters);
      level = node_level(address, index);
      if (operation > 1) fail($sformatf("MAC operation %0d", operation));
      if (level < 0) fail($sformatf("MAC request for %h outside the tree", address));

      // tag forms
      if (tag[7]) begin
        if (tag[6:2] != 0)
          fail($sformatf("MAC request for %h with tag %h, which has no form", address, tag));
        else if (operation != 0)
          fail($sformatf("leaf verify tag %h on the write-back of node %h of level %0d", tag, address, level));
        else if (level != 0)
          fail($sformatf("leaf verify tag %h on the verify of node %h of level %0d", tag, address, level));
      end else begin
        if (sequencer_mac_seen && tag[6:0] != sequencer_mac_last + 7'd1)
          fail($sformatf("sequencer MAC tag %h after %h", tag, sequencer_mac_last));
        sequencer_mac_seen = 1'b1;
        sequencer_mac_last = tag[6:0];
        if (macs_in_flight(0) > 0)
          fail($sformatf("sequencer MAC request for %h (tag %h) while another sequencer request is in flight", address, tag));
      end
      for (int k = 0; k < QUEUE_DEPTH; k++)
        if (mq_valid[k] && mq_epoch[k] == epoch && mq_tag[k] == tag)
          fail($sformatf("MAC request for %h with tag %h while the request for %h with that tag is in flight", address, tag, mq_addr[k]));
      if (macs_in_flight(2) >= MAC_LIMIT)
        fail($sformatf("MAC request for %h with %0d requests in flight", address, macs_in_flight(2)));

      if (operation == 0) begin
        int copy;
        bit any_copy;
        verify_count++;
        copy = -1;
        any_copy = 1'b0;
        for (int k = 0; k < QUEUE_DEPTH; k++)
          if (landed_valid[k] && landed_addr[k] == address) begin
            any_copy = 1'b1;
            if (copy < 0 && counters === node_counters(landed_node[k])) copy = k;
          end
        if (!any_copy)
          fail($sformatf("verify of node %h (level %0d) with no fetched copy waiting for a verify", address, level));
        else if (copy < 0)
          fail($sformatf("verify of node %h (level %0d) with counters other than those fetched", address, level));
        else begin
          landed_valid[copy] = 1'b0;
          if (mac != node_mac(landed_node[copy])) begin
            verify_fail_count++;
            if (!corrupted.exists(address))
              fail($sformatf("verify of intact node %h (level %0d index %h) with parent counter %0d/%0d fails (MAC %h, stored %h)",
                             address, level, index, parent_major, parent_minor, mac, node_mac(landed_node[copy])));
          end
        end
      end else begin
        logic [69:0] last;
        sign_count++;
        for (int k = 0; k < QUEUE_DEPTH; k++)
          if (fq_valid[k] && fq_epoch[k] == epoch && fq_addr[k] == address)
            fail($sformatf("write-back of node %h (level %0d) while a fetch of it is in flight", address, level));
        if (level == 0) begin
          event_count[EVENT_LEAF_SIGN]++;
          leaf_sign_total++;
          last_leaf_sign = index;
        end
        last = 70'h0;
        if (signed_pc.exists(address)) last = signed_pc[address];
        if ({parent_major, parent_minor} <= last)
          fail($sformatf("node %h (level %0d) signed with parent counter %0d/%0d, not above the last %0d/%0d",
                         address, level, parent_major, parent_minor, last[69:6], last[5:0]));
        signed_pc[address] = {parent_major, parent_minor};

        // no child's counter in this node is behind the one it was last signed with
        if (level >= 1) begin
          logic [31:0] child_base;
          logic [69:0] child_pc;
          int mismatched;
          child_base = dram_base + (level == 1 ? 32'h0 : level == 2 ? OFFSET_L1 : OFFSET_L2) + {index, 6'h0};
          mismatched = -1;
          for (int c = 63; c >= 0; c--) begin
            child_pc = 70'h0;
            if (signed_pc.exists(child_base + c)) child_pc = signed_pc[child_base + c];
            if ({counters[447:384], counters[6*c +: 6]} < child_pc) mismatched = c;
          end
          if (mismatched >= 0) begin
            child_pc = 70'h0;
            if (signed_pc.exists(child_base + mismatched)) child_pc = signed_pc[child_base + mismatched];
            fail($sformatf("node %h (level %0d) written back with counter %0d/%0d for child %0d, behind the %0d/%0d it was signed with",
                           address, level, counters[447:384], counters[6*mismatched +: 6], mismatched,
                           child_pc[69:6], child_pc[5:0]));
          end
        end
        if (level == 1 && counters[447:384] != 0) level1_major_signs++;
        if (level == 3 && parent_major > level3_parent_major_max) level3_parent_major_max = parent_major;
      end
      slot = -1;
      for (int k = QUEUE_DEPTH - 1; k >= 0; k--) if (!mq_valid[k]) slot = k;
      if (slot < 0) fail("MAC queue full");
      else begin
        mq_valid[slot] = 1'b1;
        mq_epoch[slot] = epoch;
        mq_tag[slot] = tag;
        mq_mac[slot] = mac;
        mq_sign[slot] = operation == 1;
        mq_addr[slot] = address;
        mq_node[slot] = make_node(counters, mac);
        mq_due[slot] = cycle + between(mac_lat_min, mac_lat_max);
        mq_order[slot] = mac_order++;
      end
      dut_macs++;
      if (dut_macs > macs_max) macs_max = dut_macs;
    end

    // fill transfer
    if (dram_fill_valid && dram_fill_ready && !core_reset_seen) begin
      if (!fill_bogus && fill_cur >= 0) begin
        if (fq_epoch[fill_cur] == epoch) begin
          logic [23:0] fill_index;
          int copy;
          dut_fetches--;
          for (int k = 0; k < QUEUE_DEPTH; k++)
            if (fq_valid[k] && fq_epoch[k] == epoch && fq_order[k] < fq_order[fill_cur]) begin
              fills_reordered++;
              break;
            end
          copy = -1;
          for (int k = QUEUE_DEPTH - 1; k >= 0; k--) if (!landed_valid[k]) copy = k;
          if (copy < 0) fail("more fetched copies waiting for a verify than the model holds");
          else begin
            landed_valid[copy] = 1'b1;
            landed_addr[copy] = fq_addr[fill_cur];
            landed_node[copy] = fq_node[fill_cur];
          end
          if (node_level(fq_addr[fill_cur], fill_index) == 0) begin
            event_count[EVENT_LEAF_FILL]++;
            bank_fetches[fill_index[2:0]]--;
          end
        end else
          old_replies_after_reset++;
        fq_valid[fill_cur] = 1'b0;
      end
      fill_cur = -1;
      fill_bogus = 1'b0;
    end

    // MAC result transfer, at which a write-back lands in DRAM
    if (mac_rsp_valid && mac_rsp_ready && !core_reset_seen) begin
      if (!mac_bogus && mac_cur >= 0) begin
        if (mq_sign[mac_cur]) dram_mem[mq_addr[mac_cur]] = mq_node[mac_cur];
        if (mq_epoch[mac_cur] == epoch) begin
          logic [23:0] result_index;
          dut_macs--;
          for (int k = 0; k < QUEUE_DEPTH; k++)
            if (mq_valid[k] && mq_epoch[k] == epoch && mq_order[k] < mq_order[mac_cur]) begin
              results_reordered++;
              break;
            end
          if (mq_sign[mac_cur]) event_count[EVENT_WRITE_BACK]++;
          else if (node_level(mq_addr[mac_cur], result_index) == 0) event_count[EVENT_LEAF_VERIFY]++;
        end else old_replies_after_reset++;
        mq_valid[mac_cur] = 1'b0;
      end
      mac_cur = -1;
      mac_bogus = 1'b0;
    end

    // present a fill, chosen at random among those due, or a stray one
    if (fill_cur < 0 && !fill_bogus) begin
      int pick, due, near, live;
      pick = -1;
      due = 0;
      near = -1;
      live = 0;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (fq_valid[k] && fq_due[k] <= cycle && !((dram_hold || cycle < dram_hold_until) && fq_epoch[k] == epoch)) begin
          due++;
          if ($urandom % due == 0) pick = k;
        end
        if (fq_valid[k] && fq_epoch[k] == epoch) begin
          live++;
          if ($urandom % live == 0) near = k;
        end
      end
      if (near >= 0 && bogus_per_mille > 0 && int'($urandom % 1000) < bogus_per_mille) begin
        fill_bogus = 1'b1;
        bogus_sent++;
        dram_fill_valid_d <= 1'b1;
        dram_fill_data_d <= {stray_fill_tag(fq_tag[near]), random_node()};
      end else if (pick >= 0 && chance(fill_valid_pct)) begin
        fill_cur = pick;
        dram_fill_valid_d <= 1'b1;
        dram_fill_data_d <= {fq_tag[pick], fq_node[pick]};
      end else
        dram_fill_valid_d <= 1'b0;
    end

    // present a MAC result, chosen at random among those due, or a stray one
    if (mac_cur < 0 && !mac_bogus) begin
      int pick, due, near, live;
      pick = -1;
      due = 0;
      near = -1;
      live = 0;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (mq_valid[k] && mq_due[k] <= cycle && !((mac_hold || cycle < mac_hold_until) && mq_epoch[k] == epoch)) begin
          due++;
          if ($urandom % due == 0) pick = k;
        end
        if (mq_valid[k] && mq_epoch[k] == epoch) begin
          live++;
          if ($urandom % live == 0) near = k;
        end
      end
      if (near >= 0 && bogus_per_mille > 0 && int'($urandom % 1000) < bogus_per_mille) begin
        mac_bogus = 1'b1;
        bogus_sent++;
        mac_rsp_valid_d <= 1'b1;
        mac_rsp_data_d <= {stray_mac_tag(mq_tag[near]), $urandom, $urandom};
      end else if (pick >= 0 && chance(mac_valid_pct)) begin
        mac_cur = pick;
        mac_rsp_valid_d <= 1'b1;
        mac_rsp_data_d <= {mq_tag[pick], mq_mac[pick]};
      end else
        mac_rsp_valid_d <= 1'b0;
    end

    // readies
    cnt_rsp_ready_d <= chance(rsp_ready_pct);
    dram_req_ready_d <= chance(dram_ready_pct);
    mac_req_ready_d <= chance(mac_ready_pct);
    reenc_req_ready_d <= chance(reenc_ready_pct) && cycle >= reenc_hold_until;

    // counter request driver
    if (core_reset_seen) begin
      cnt_req_valid_d <= 1'b0;
      drv_loaded = 1'b0;
      if (reset_new && drv_enable) begin
        if (!(drv_index > 0 && case_mem[STIM_BASE + drv_index][66]))
          for (int k = drv_index + 1; k < request_count; k++)
            if (case_mem[STIM_BASE + k][66]) begin drv_index = k; break; end
        phase_go = 1'b1;
      end
    end else if (!drv_loaded && drv_enable && !drv_done) begin
      word = stim(drv_index);
      if (word[65] || drv_index >= request_count) begin
        drv_done = 1'b1;
        cnt_req_valid_d <= 1'b0;
      end else if (word[66] && drv_index > 0 && !phase_go) begin
        cnt_req_valid_d <= 1'b0;
      end else if (word[75:72] != 0 && !sync_release) begin
        sync_at = int'(word[75:72]);
        cnt_req_valid_d <= 1'b0;
      end else if (word[79:76] != 0 && !trigger_seen
                   && event_count[int'(word[79:76])] == event_mark[int'(word[79:76])]
                   && trigger_wait < 3000) begin
        trigger_wait++;
        if (trigger_wait == 3000) $display("request %0d: event %0d not seen, sent without it", drv_index, word[79:76]);
        cnt_req_valid_d <= 1'b0;
      end else if (drv_gap < int'(word[63:56])) begin
        trigger_seen = 1'b1;
        drv_gap++;
        cnt_req_valid_d <= 1'b0;
      end else if (word[64] && outstanding > 0) begin
        cnt_req_valid_d <= 1'b0;
      end else begin
        drv_loaded = 1'b1;
        drv_gap = 0;
        trigger_seen = 1'b0;
        trigger_wait = 0;
        sync_at = 0;
        sync_release = 1'b0;
        phase_go = 1'b0;
        cnt_req_valid_d <= 1'b1;
        cnt_req_data_d <= word[55:0];
      end
    end else if (!drv_loaded)
      cnt_req_valid_d <= 1'b0;

    if (rst_n) begin
      rst_fell = 1'b0;
      reset_handled = 1'b0;
    end

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles, %0d of %0d requests accepted, %0d answered, sync %0d",
                     cycle, accepted_total, request_count, answered_total, sync_at));
      finish_report();
    end
  end

  // register domain monitor
  always @(posedge reg_clk) begin : register_monitor
    logic reset_seen;
    reset_seen = !reg_rst_n || reg_rst_fell;
    if (checks_on) begin
      if (reset_seen && reg_ack)
        fail("reg_ack high in register reset");
      if (!reset_seen && reg_ack && !prev_reg_ack && !prev_reg_req)
        fail("reg_ack rose without a request");
      if (!reset_seen && !reg_ack && prev_reg_ack && prev_reg_req && reg_req)
        fail("reg_ack fell while reg_req was high");
      if (!reset_seen && reg_ack && prev_reg_ack && reg_rdata !== prev_reg_rdata)
        fail("reg_rdata changed while reg_ack was high");
    end
    prev_reg_ack = reg_ack && !reset_seen;
    prev_reg_req = reg_req;
    prev_reg_rdata = reg_rdata;
    if (reg_rst_n) reg_rst_fell = 1'b0;
  end

  // idle register cycles between handshake phases, mostly none
  function automatic int reg_pace();
    int draw;
    draw = int'($urandom % 8);
    return draw < 5 ? 0 : draw - 4;
  endfunction

  // register port master, done stays 0 when a register reset aborts the access
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done);
    int waited;
    done = 1'b0;
    rdata = '0;
    // Drive and sample a little after each edge, so every simulator orders
    // the access against the design's own flops in the same way.
    repeat (reg_pace()) @(posedge reg_clk);
    @(posedge reg_clk);
    #(0.1);
    if (!reg_rst_n) return;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #(0.1);
      waited++;
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
    end while (!reg_ack && waited < 400);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", address));
      reg_req = 1'b0;
      return;
    end
    rdata = reg_rdata;
    reg_accesses++;
    reg_cycles_total += waited;
    repeat (reg_pace()) begin
      @(posedge reg_clk);
      #(0.1);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (!reg_ack) fail($sformatf("reg_ack fell before reg_req for %h", address));
    end
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      #(0.1);
      waited++;
      if (!reg_rst_n) return;
    end while (reg_ack && waited < 800);
    if (reg_ack) fail($sformatf("reg_ack stuck after access to %h", address));
    done = 1'b1;
  endtask

  // Fastest legal handshake: reg_req moves in the reg_clk cycle in which
  // reg_ack was seen, or one cycle later when delay is 1. Call it right after
  // the previous access saw reg_ack low.
  task automatic reg_fast(input bit write, input logic [7:0] address, input logic [31:0] data,
                          input int delay, output logic [31:0] rdata);
    int waited;
    repeat (delay) begin @(posedge reg_clk); #(0.1); end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin @(posedge reg_clk); #(0.1); waited++; end while (!reg_ack && waited < 400);
    if (!reg_ack) fail($sformatf("no reg_ack for fast %s of %h", write ? "write" : "read", address));
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_accesses++;
    reg_cycles_total += waited;
    do begin @(posedge reg_clk); #(0.1); waited++; end while (reg_ack && waited < 800);
    if (reg_ack) fail($sformatf("reg_ack stuck after fast access to %h", address));
  endtask

  // back-to-back accesses at every phase of reg_clk against clk
  task automatic reg_burst();
    logic [31:0] value;
    int unsigned accesses_before;
    accesses_before = reg_accesses;
    @(posedge reg_clk);
    #(0.1);
    for (int shift = 0; shift < 10; shift++) begin
      logic [31:0] pattern;
      reg_shift_ns = 0.13 * (shift + 1);
      for (int n = 0; n < 6; n++) begin
        pattern = 32'h1357_9BDF ^ (32'h0101_0101 << (n + shift)) ^ {shift[15:0], n[15:0]};
        reg_fast(1'b1, REG_BASE, pattern, 0, value);
        reg_fast(1'b0, REG_BASE, '0, n % 2, value);
        if (value !== pattern) fail($sformatf("back-to-back read of DRAM_BASE returned %h after writing %h", value, pattern));
        reg_fast(1'b0, REG_ID, '0, 0, value);
        if (value !== ID_VALUE) fail($sformatf("back-to-back read of ID returned %h", value));
        reg_fast(1'b1, REG_BASE, ~pattern, 1, value);
        reg_fast(1'b0, REG_BASE, '0, 0, value);
        if (value !== ~pattern) fail($sformatf("back-to-back read of DRAM_BASE returned %h after writing %h", value, ~pattern));
      end
    end
    $display("back-to-back register accesses: %0d at ten phases", reg_accesses - accesses_before);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== expected)
      fail($sformatf("register %h (%s) reads %h, expected %h", address, what, value, expected));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drain(int limit = 100000);
    int waited = 0;
    while ((outstanding > 0 || (cnt_req_valid && !drv_done)) && waited < limit && sync_at == 0) begin
      @(posedge clk);
      waited++;
    end
    waited = 0;
    while (outstanding > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding > 0) fail($sformatf("%0d requests still unanswered", outstanding));
  endtask

  task automatic wait_sync(int code);
    int waited = 0;
    while (sync_at != code && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    if (sync_at != code) fail($sformatf("stimulus never reached sync point %0d", code));
    wait_drain();
  endtask

  task automatic release_sync();
    sync_release = 1'b1;
    @(posedge clk);
  endtask

  task automatic wait_init_done();
    logic [31:0] status;
    int reads = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      reads++;
    end while (!status[0] && reads < 20);
    if (!status[0]) fail("STATUS.INIT_DONE never set");
  endtask

  task automatic wait_links_empty();
    int waited = 0;
    bit busy;
    do begin
      busy = 1'b0;
      for (int k = 0; k < QUEUE_DEPTH; k++) busy |= fq_valid[k] | mq_valid[k];
      if (busy) begin
        @(posedge clk);
        waited++;
      end
    end while (busy && waited < 20000);
    if (busy) fail("DRAM and MAC replies from before the reset were never taken");
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int reads = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      reads++;
    end while (!status[2] && reads < 8);
    if (!status[2]) fail($sformatf("STATUS.IDLE never set at the end (STATUS %h)", status));
  endtask

  // start-up after a core reset
  task automatic start_up(int phase);
    wait_init_done();
    wait_links_empty();
    dram_mem.delete();
    signed_pc.delete();
    corrupted.delete();
    for (int k = 0; k < corrupt_count; k++)
      if (phase == 0) corrupted[case_mem[CORRUPT_BASE + k][31:0]] = 1'b1;
    dram_base = case_mem[PARAM_BASE + P_BASE + phase][31:0];
    reg_write_word(REG_BASE, dram_base);
    reg_check(REG_BASE, dram_base, "DRAM_BASE");
    reg_write_word(REG_CTRL, 32'h2);
    reg_check(REG_CTRL, 32'h0, "CTRL after ROOT_CLEAR");
    enable_issued = 1'b1;
    reg_write_word(REG_CTRL, 32'h1);
  endtask

  task automatic check_cleared(string when);
    logic [31:0] value;
    reg_check(REG_CTRL, 0, {"CTRL ", when});
    reg_check(REG_BASE, 0, {"DRAM_BASE ", when});
    reg_check(REG_ERRORS, 0, {"ERROR_COUNT ", when});
    reg_check(REG_MISSES, 0, {"MISS_COUNT ", when});
    reg_check(REG_ROOT_LO, 0, {"ROOT_MAJOR_LO ", when});
    reg_check(REG_ROOT_HI, 0, {"ROOT_MAJOR_HI ", when});
    reg_read_word(REG_STATUS, value);
    if (value[1] !== 1'b0 || value[31:3] !== '0)
      fail($sformatf("STATUS %s reads %h", when, value));
  endtask

  // core reset at a sub-cycle offset
  task automatic pulse_core_reset(real offset_ns, int length_cycles, real release_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    #(period_ns * length_cycles + release_ns);
    rst_n = 1'b1;
  endtask

  // run sequences

  task automatic run_workload();
    logic [31:0] misses_before, misses_after;
    drv_enable = 1'b1;
    wait_sync(1);
    reg_read_word(REG_MISSES, misses_before);
    $display("warm-up done: %0d requests, MISS_COUNT %0d", accepted_total, misses_before);
    release_sync();
    wait_sync(2);
    reg_read_word(REG_MISSES, misses_after);
    if (misses_after !== misses_before)
      fail($sformatf("MISS_COUNT moved from %0d to %0d during the hit phase", misses_before, misses_after));
    $display("hit phase done at cycle %0d", cycle);
    release_sync();
  endtask

  task automatic run_same_node();
    logic [31:0] misses_before, misses_after;
    drv_enable = 1'b1;
    wait_sync(1);
    reg_read_word(REG_MISSES, misses_before);
    release_sync();
    wait_sync(2);
    reg_read_word(REG_MISSES, misses_after);
    $display("victim choice: %0d requests with a predicted outcome, MISS_COUNT moved by %0d",
             predicted_checked, misses_after - misses_before);
    if (misses_after - misses_before !== case_mem[PARAM_BASE + P_EXPECT + 2][31:0])
      fail($sformatf("MISS_COUNT moved by %0d over the victim choice case, expected %0d",
                     misses_after - misses_before, case_mem[PARAM_BASE + P_EXPECT + 2][31:0]));
    release_sync();
  endtask

  task automatic run_overflow_leaf();
    logic [31:0] value;
    int waited;
    int saved_pct;
    drv_enable = 1'b1;
    wait_sync(1);
    saved_pct = reenc_ready_pct;
    reenc_ready_pct = 0;
    release_sync();
    waited = 0;
    while (!reenc_req_valid && waited < 5000) begin @(posedge clk); waited++; end
    if (!reenc_req_valid) fail("the overflow never offered its re-encryption request");
    reg_read_word(REG_STATUS, value);
    if (value[2] !== 1'b0) fail($sformatf("STATUS.IDLE set with a re-encryption waiting (%h)", value));
    reenc_ready_pct = saved_pct;

    // hold hits at the response port, with no fetch or MAC request in flight
    wait_sync(2);
    saved_pct = rsp_ready_pct;
    rsp_ready_pct = 0;
    release_sync();
    waited = 0;
    while ((sync_at != 3 || !cnt_rsp_valid || fetches_in_flight(2) + macs_in_flight(2) > 0) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    check_idle_clear("responses held at the port", 0);
    rsp_ready_pct = saved_pct;

    // hold the fill of a leaf fetch whose parent is in slot 1
    wait_sync(3);
    dram_hold = 1'b1;
    release_sync();
    waited = 0;
    while (fetches_in_flight(1) == 0 && waited < 5000) begin @(posedge clk); waited++; end
    check_idle_clear("a leaf fetch held", 1);
    dram_hold = 1'b0;
  endtask

  // Read STATUS.IDLE, which must be 0, with requests in flight and the fetch
  // and MAC ports carrying nothing, or the leaf fetches alone, across the read.
  task automatic check_idle_clear(string what, int leaf_fetches);
    logic [31:0] value;
    int unsigned answered_before, port_requests;
    int requests;
    bit quiet_before, quiet_after;
    requests = outstanding;
    answered_before = answered_total;
    port_requests = fetch_count + verify_count + sign_count;
    quiet_before = fetches_in_flight(1) == leaf_fetches && fetches_in_flight(0) == 0 && macs_in_flight(2) == 0;
    reg_read_word(REG_STATUS, value);
    quiet_after = fetches_in_flight(1) == leaf_fetches && fetches_in_flight(0) == 0 && macs_in_flight(2) == 0
                  && fetch_count + verify_count + sign_count == port_requests;
    $display("STATUS %h with %s: %0d requests in flight, %0d answered during the read, %0d leaf fetches, %0d other fetches and MAC requests",
             value, what, requests, answered_total - answered_before, fetches_in_flight(1),
             fetches_in_flight(0) + macs_in_flight(2));
    if (requests == 0 || answered_total != answered_before || !quiet_before || !quiet_after)
      fail($sformatf("STATUS.IDLE with %s not checked: %0d requests in flight, %0d answered during the read, ports as set up before %0d and after %0d",
                     what, requests, answered_total - answered_before, quiet_before, quiet_after));
    else if (value[2] !== 1'b0)
      fail($sformatf("STATUS.IDLE set with %s and %0d requests in flight (%h)", what, requests, value));
  endtask

  task automatic run_misses();
    drv_enable = 1'b1;
    for (int code = 1; code <= 2; code++) begin
      wait_sync(code);
      dram_hold = 1'b1;
      release_sync();
      wait_cycles(500);
      $display("fills held for 500 cycles: %0d requests in flight", outstanding);
      dram_hold = 1'b0;
    end
    clear_enable_in_flight();
  endtask

  // ENABLE cleared and set again with every entry of every bank fetching
  task automatic clear_enable_in_flight();
    logic [31:0] value;
    int waited, reads, in_flight, leaf_fetches;
    int unsigned accepted_before, answered_before, cleared_at;
    bit ready_before;

    // wait at sync point 3 with the block in flight, without draining
    waited = 0;
    while (sync_at != 3 && waited < 400000) begin @(posedge clk); waited++; end
    if (sync_at != 3) begin
      fail("stimulus never reached sync point 3");
      return;
    end
    while ((fetches_in_flight(1) < 8 * FILL_ENTRIES || !cnt_req_ready) && cycle < dram_hold_until) @(posedge clk);
    ready_before = cnt_req_ready;
    reg_write_word(REG_CTRL, 32'h0);
    enable_cleared = 1'b1;
    cleared_at = cycle;
    in_flight = outstanding;
    leaf_fetches = fetches_in_flight(1);
    accepted_before = accepted_total;
    answered_before = answered_total;
    $display("ENABLE cleared at cycle %0d: %0d requests and %0d leaf fetches in flight, fills held until cycle %0d, MAC results until cycle %0d",
             cycle, in_flight, leaf_fetches, dram_hold_until, mac_hold_until);
    if (!ready_before) fail("cnt_req_ready low before ENABLE was cleared, so its fall was not seen");
    if (leaf_fetches < 8 * FILL_ENTRIES)
      fail($sformatf("only %0d leaf fetches in flight when ENABLE was cleared", leaf_fetches));
    reg_check(REG_CTRL, 32'h0, "CTRL with ENABLE cleared");
    release_sync();

    // the requests in flight complete with ENABLE low
    waited = 0;
    while (outstanding > 0 && waited < 20000) begin @(posedge clk); waited++; end
    if (outstanding > 0)
      fail($sformatf("%0d of the %0d requests in flight at the clear unanswered %0d cycles later", outstanding, in_flight, waited));
    $display("requests in flight at the clear: %0d answered by cycle %0d", answered_total - answered_before, cycle);
    reads = 0;
    do begin
      reg_read_word(REG_STATUS, value);
      reads++;
    end while (!value[2] && reads < 8);
    if (!value[2]) fail($sformatf("STATUS.IDLE not set with ENABLE low (STATUS %h)", value));
    wait_cycles(200);
    if (accepted_total != accepted_before)
      fail($sformatf("%0d requests accepted while ENABLE was 0", accepted_total - accepted_before));
    if (offered_while_cleared == 0) fail("no request offered while ENABLE was 0");
    $display("ENABLE low for %0d cycles: STATUS %h after %0d reads, a request offered in %0d cycles, cnt_req_ready high in %0d",
             cycle - cleared_at, value, reads, offered_while_cleared, ready_while_cleared);

    // traffic after ENABLE is set again
    enable_cleared = 1'b0;
    answered_before = answered_total;
    reg_write_word(REG_CTRL, 32'h1);
    $display("ENABLE set again at cycle %0d", cycle);
    wait_sync(4);
    $display("after ENABLE was set again: %0d requests answered by cycle %0d", answered_total - answered_before, cycle);
    if (answered_total - answered_before != case_mem[PARAM_BASE + P_EXPECT + 3][31:0])
      fail($sformatf("%0d requests answered after ENABLE was set again, expected %0d",
                     answered_total - answered_before, case_mem[PARAM_BASE + P_EXPECT + 3][31:0]));
    release_sync();
  endtask

  task automatic run_overflow_l1();
    int signs_before;
    leaf_fetch_check = 1'b0;
    drv_enable = 1'b1;
    wait_sync(1);
    $display("level-1 nodes signed with a non-zero major: %0d", level1_major_signs);
    if (level1_major_signs == 0) fail("no level-1 minor overflowed");
    signs_before = level1_major_signs;
    leaf_fetches_peak = 0;
    release_sync();

    // parent counter changes under leaf fetches
    wait_sync(2);
    $display("level-1 nodes signed with a non-zero major since: %0d, most leaf fetches in flight at once: %0d",
             level1_major_signs - signs_before, leaf_fetches_peak);
    if (level1_major_signs == signs_before) fail("the level-1 minor under leaf fetches did not overflow");
    release_sync();
  endtask

  task automatic run_backpressure();
    int unsigned held_off_before;
    int waited, in_flight;
    drv_enable = 1'b1;
    wait_sync(1);
    held_off_before = fill_held_off;
    release_sync();

    // fetches in flight when the held fills are let in
    waited = 0;
    while (cycle >= dram_hold_until && waited < 5000) begin @(posedge clk); waited++; end
    while (cycle < dram_hold_until) @(posedge clk);
    in_flight = fetches_in_flight(2);
    $display("forty fills: %0d fetches in flight when the fills were let in at cycle %0d, MAC results held until cycle %0d",
             in_flight, cycle, mac_hold_until);
    wait_sync(2);
    $display("forty fills: a fill waited at the port in %0d cycles", fill_held_off - held_off_before);
    if (in_flight > 4 && fill_held_off == held_off_before)
      fail($sformatf("%0d fills let in with the MAC results held, and the fill port never held one off", in_flight));
    release_sync();
  endtask

  task automatic run_outstanding();
    logic [31:0] misses_before, misses_after;
    drv_enable = 1'b1;
    wait_sync(1);
    reg_read_word(REG_MISSES, misses_before);
    dram_lat_min = 200; dram_lat_max = 400;
    mac_lat_min = 8; mac_lat_max = 40;
    $display("every entry of every bank missing: DRAM latency %0d to %0d cycles, MAC latency %0d to %0d cycles, replies in random order",
             dram_lat_min, dram_lat_max, mac_lat_min, mac_lat_max);
    for (int b = 0; b < 8; b++) bank_fetches_max[b] = 0;
    release_sync();
    wait_sync(2);
    reg_read_word(REG_MISSES, misses_after);
    if (misses_after - misses_before !== case_mem[PARAM_BASE + P_EXPECT + 1][31:0])
      fail($sformatf("MISS_COUNT moved by %0d over the blocks of misses, expected %0d",
                     misses_after - misses_before, case_mem[PARAM_BASE + P_EXPECT + 1][31:0]));
    dram_lat_min = 4; dram_lat_max = 10;
    mac_lat_min = 2; mac_lat_max = 6;
    release_sync();
  endtask

  task automatic run_overflow_root();
    logic [31:0] low, high;
    leaf_fetch_check = 1'b0;
    drv_enable = 1'b1;
    wait_sync(1);
    reg_read_word(REG_ROOT_LO, low);
    reg_read_word(REG_ROOT_HI, high);
    $display("root major %0d after the eviction rounds", {high, low});
    if ({high, low} == 0) fail("no root minor overflowed");
    if ({high, low} != level3_parent_major_max)
      fail($sformatf("root major reads %0d, level-3 nodes signed under root major %0d", {high, low}, level3_parent_major_max));
    release_sync();
  endtask

  task automatic run_mac_error();
    logic [31:0] value;
    drv_enable = 1'b1;
    wait_sync(1);
    reg_check(REG_ERRORS, case_mem[PARAM_BASE + P_EXPECT + 1][31:0], "ERROR_COUNT after the failed fetches");
    reg_read_word(REG_STATUS, value);
    if (value[1] !== 1'b1) fail($sformatf("STATUS.INTEGRITY_ERROR not set (%h)", value));
    reg_write_word(REG_STATUS, 32'hFFFF_FFFD);
    reg_read_word(REG_STATUS, value);
    if (value[1] !== 1'b1) fail("STATUS.INTEGRITY_ERROR cleared by a write of 0 to it");
    reg_write_word(REG_STATUS, 32'h2);
    reg_read_word(REG_STATUS, value);
    if (value[1] !== 1'b0) fail("STATUS.INTEGRITY_ERROR not cleared by a write of 1");
    reg_check(REG_ERRORS, case_mem[PARAM_BASE + P_EXPECT + 1][31:0], "ERROR_COUNT after the clear");
    $display("verifications failed so far: %0d", verify_fail_count);
    release_sync();
    wait_sync(2);
    for (int k = 0; k < corrupt_count; k++)
      if (case_mem[CORRUPT_BASE + k][39:32] == 2) corrupted.delete(case_mem[CORRUPT_BASE + k][31:0]);
    release_sync();
    wait_sync(3);
    reg_read_word(REG_STATUS, value);
    if (value[1] !== 1'b1) fail("STATUS.INTEGRITY_ERROR not set again");
    reg_read_word(REG_ERRORS, value);
    if (value < case_mem[PARAM_BASE + P_EXPECT + 3][31:0] || value > case_mem[PARAM_BASE + P_EXPECT + 3][31:0] + 2)
      fail($sformatf("ERROR_COUNT %0d, expected %0d to %0d", value, case_mem[PARAM_BASE + P_EXPECT + 3][31:0], case_mem[PARAM_BASE + P_EXPECT + 3][31:0] + 2));
    $display("ERROR_COUNT %0d, failed verifications seen %0d", value, verify_fail_count);
    release_sync();
  endtask

  task automatic run_registers_reset_values();
    logic [31:0] value;
    int addresses [12] = '{8'h01, 8'h02, 8'h07, 8'h0D, 8'h1B, 8'h20, 8'h24, 8'h3C, 8'h40, 8'h80, 8'hC4, 8'hFC};
    reg_check(REG_ID, ID_VALUE, "ID");
    check_cleared("after reset");
    wait_init_done();
    reg_check(REG_STATUS, 32'h5, "STATUS after the tag clear");
    foreach (addresses[n]) reg_check(8'(addresses[n]), 0, "unused address");
    foreach (addresses[n]) reg_write_word(8'(addresses[n]), 32'hFFFF_FFFF);
    reg_write_word(REG_ID, 32'hFFFF_FFFF);
    reg_write_word(REG_ERRORS, 32'hFFFF_FFFF);
    reg_write_word(REG_MISSES, 32'hFFFF_FFFF);
    reg_write_word(REG_ROOT_LO, 32'hFFFF_FFFF);
    reg_write_word(REG_ROOT_HI, 32'hFFFF_FFFF);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_ID, ID_VALUE, "ID after writes");
    check_cleared("after writes to read-only and unused addresses");
    reg_check(REG_STATUS, 32'h5, "STATUS after writes");
    foreach (addresses[n]) reg_check(8'(addresses[n]), 0, "unused address after writes");
    reg_write_word(REG_BASE, 32'hA5A5_5A5A);
    reg_check(REG_BASE, 32'hA5A5_5A5A, "DRAM_BASE pattern");
    reg_write_word(REG_BASE, 32'h5A5A_A5A5);
    reg_check(REG_BASE, 32'h5A5A_A5A5, "DRAM_BASE pattern");
    reg_burst();
    enable_issued = 1'b1;
    reg_write_word(REG_CTRL, 32'hFFFF_FFFD);
    reg_check(REG_CTRL, 32'h1, "CTRL with every bit but ROOT_CLEAR written");
    reg_write_word(REG_CTRL, 32'h0);
    reg_check(REG_CTRL, 32'h0, "CTRL cleared");
    enable_issued = 1'b0;
    reg_write_word(REG_CTRL, 32'h2);
    reg_check(REG_CTRL, 32'h0, "CTRL after ROOT_CLEAR");
    reg_check(REG_MISSES, 0, "MISS_COUNT before traffic");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    int waited;
    drv_enable = 1'b1;
    wait_sync(2);
    reg_check(REG_MISSES, case_mem[PARAM_BASE + P_EXPECT + 1][31:0], "MISS_COUNT after the first misses and hits");
    reg_check(REG_STATUS, 32'h5, "STATUS while idle");

    // IDLE clear while a fill is held back
    dram_hold = 1'b1;
    release_sync();
    waited = 0;
    while (dut_fetches == 0 && waited < 5000) begin @(posedge clk); waited++; end
    if (dut_fetches == 0) fail("the held miss never fetched");
    reg_read_word(REG_STATUS, value);
    if (value[2] !== 1'b0) fail($sformatf("STATUS.IDLE set with a fetch outstanding (%h)", value));
    dram_hold = 1'b0;

    // ENABLE low refuses requests
    wait_sync(3);
    reg_write_word(REG_CTRL, 32'h0);
    enable_issued = 1'b0;
    reg_check(REG_CTRL, 32'h0, "CTRL with ENABLE cleared");
    release_sync();
    wait_cycles(300);
    if (outstanding != 0 || !cnt_req_valid) fail("request accepted while ENABLE was low");
    enable_issued = 1'b1;
    reg_write_word(REG_CTRL, 32'h1);
    reg_check(REG_CTRL, 32'h1, "CTRL with ENABLE set");

    // IDLE clear while a verify result is held back
    wait_sync(4);
    mac_hold = 1'b1;
    release_sync();
    waited = 0;
    while (dut_macs == 0 && waited < 5000) begin @(posedge clk); waited++; end
    if (dut_macs == 0) fail("the held verify never reached the MAC engine");
    reg_read_word(REG_STATUS, value);
    if (value[2] !== 1'b0) fail($sformatf("STATUS.IDLE set with a MAC request outstanding (%h)", value));
    mac_hold = 1'b0;

    // integrity error status
    wait_sync(5);
    reg_check(REG_STATUS, 32'h7, "STATUS after an integrity error");
    reg_check(REG_ERRORS, 1, "ERROR_COUNT after one failed verification");
    reg_check(REG_MISSES, case_mem[PARAM_BASE + P_EXPECT + 5][31:0], "MISS_COUNT");
    reg_write_word(REG_STATUS, 32'h5);
    reg_check(REG_STATUS, 32'h7, "STATUS after writing 0 to INTEGRITY_ERROR");
    reg_write_word(REG_STATUS, 32'h2);
    reg_check(REG_STATUS, 32'h5, "STATUS after clearing INTEGRITY_ERROR");
    reg_check(REG_ERRORS, 1, "ERROR_COUNT after the clear");
    reg_write_word(REG_ERRORS, 0);
    reg_check(REG_ERRORS, 1, "ERROR_COUNT after a write");
    reg_check(REG_ID, ID_VALUE, "ID");
    release_sync();
  endtask

  task automatic reg_read_in_flight(output logic [31:0] value, output bit done);
    reg_access(1'b0, REG_ID, '0, value, done);
  endtask

  task automatic run_reset_core();
    for (int phase = 0; phase + 1 < phase_count; phase++) begin
      int waited;
      logic [31:0] value;
      bit done;
      bit every_entry;
      drv_enable = 1'b1;
      every_entry = phase + 1 == int'(case_mem[PARAM_BASE + P_EXPECT + 4][7:0]);
      waited = 0;
      while (drv_index < int'(case_mem[PARAM_BASE + P_RESET_AT + phase][15:0]) && waited < 200000) begin
        if (sync_at != 0) begin
          wait_drain();
          dram_lat_min = 300; dram_lat_max = 700;
          mac_lat_min = 100; mac_lat_max = 250;
          $display("every entry fetching: DRAM latency 300 to 700 cycles, MAC latency 100 to 250 cycles");
          release_sync();
        end
        @(posedge clk);
        waited++;
      end

      // leave old replies in flight across the reset
      if (!every_entry) begin
        dram_lat_min = 60; dram_lat_max = 200;
        mac_lat_min = 40; mac_lat_max = 120;
      end
      waited = 0;
      if (every_entry) begin
        while (fetches_in_flight(2) < 8 * FILL_ENTRIES && waited < 600) begin @(posedge clk); waited++; end
        waited = 0;
        while (macs_in_flight(1) < 4 && waited < 800) begin @(posedge clk); waited++; end
      end else
        while (dut_fetches == 0 && dut_macs == 0 && waited < 3000) begin @(posedge clk); waited++; end
      wait_cycles(between(0, 12));
      fork
        begin
          reg_read_in_flight(value, done);
          if (value !== ID_VALUE) fail($sformatf("ID read across the core reset returned %h", value));
        end
        pulse_core_reset(period_ns * (0.11 + 0.29 * phase), 8 + 3 * phase, period_ns * 0.43);
      join
      $display("core reset %0d at cycle %0d, request %0d, %0d accepted, %0d answered", phase, cycle, drv_index, accepted_total, answered_total);
      dram_lat_min = 4; dram_lat_max = 30;
      mac_lat_min = 2; mac_lat_max = 12;
      check_cleared("after the core reset");
      start_up(phase + 1);
      $display("old replies taken after reset so far: %0d", old_replies_after_reset);
    end
    if (old_replies_after_reset == 0) fail("no reply from before a reset reached the design after it");
  endtask

  // reg_rst_n at each reg_clk cycle of a register access, with core traffic running
  task automatic register_reset_trials();
    int unsigned answered_before;
    answered_before = answered_total;
    for (int trial = 0; trial < 12; trial++) begin
      logic [31:0] value;
      bit done;
      fork
        begin
          case (trial % 3)
            0: reg_access(1'b0, REG_ID, '0, value, done);
            1: reg_access(1'b1, REG_CTRL, 32'h1, value, done);
            default: reg_access(1'b1, REG_STATUS, 32'h0, value, done);
          endcase
        end
        begin
          @(posedge reg_clk);
          repeat (trial) @(posedge reg_clk);
          #(1.7 + 0.4 * trial);
          reg_rst_n = 1'b0;
          repeat (4) @(posedge reg_clk);
          #(0.9);
          reg_rst_n = 1'b1;
        end
      join
      repeat (2) @(posedge reg_clk);
      reg_check(REG_ID, ID_VALUE, "ID after a register reset");
      reg_check(REG_CTRL, 32'h1, "CTRL after a register reset");
      reg_check(REG_BASE, dram_base, "DRAM_BASE after a register reset");
    end
    $display("register resets done at cycle %0d, %0d requests answered during them", cycle, answered_total - answered_before);
    if (answered_total == answered_before) fail("core traffic did not run across the register resets");
  endtask

  task automatic run_reset_reg();
    int waited;
    drv_enable = 1'b1;
    waited = 0;
    while (answered_total < 150 && waited < 100000) begin @(posedge clk); waited++; end
    register_reset_trials();
  endtask

  task automatic run_reset_both();
    for (int phase = 0; phase + 1 < phase_count; phase++) begin
      int waited;
      logic [31:0] value;
      bit done;
      real offset;
      drv_enable = 1'b1;
      waited = 0;
      while (drv_index < int'(case_mem[PARAM_BASE + P_RESET_AT + phase][15:0]) && waited < 200000) begin @(posedge clk); waited++; end
      wait_cycles(between(0, 6));
      reg_shift_ns = 0.37 + 1.41 * phase;
      offset = period_ns * ((phase % 8) + 0.5) / 8.0;
      fork
        if (phase % 2 == 0) reg_access(1'b0, REG_MISSES, '0, value, done);
        begin
          @(posedge clk);
          #(offset);
          rst_n = 1'b0;
          reg_rst_n = 1'b0;
          #(40.0 + 0.3 * phase);
          if (phase % 2) begin rst_n = 1'b1; #(1.1); reg_rst_n = 1'b1; end
          else begin reg_rst_n = 1'b1; #(0.7); rst_n = 1'b1; end
        end
      join
      $display("both resets %0d at offset %0.3f ns, cycle %0d", phase, offset, cycle);
      check_cleared("after both resets");
      start_up(phase + 1);
    end
    register_reset_trials();
  endtask

  // configuration of each run
  task automatic configure();
    case (test_name)
      "workload": begin
        dram_lat_min = 3; dram_lat_max = 12;
        watchdog_cycles = 120000;
      end
      "same_node": begin
        dram_lat_min = 2; dram_lat_max = 8;
        watchdog_cycles = 300000;
      end
      "misses": begin
        dram_lat_min = 1; dram_lat_max = 160;
        mac_lat_min = 1; mac_lat_max = 30;
        dram_ready_pct = 60; fill_valid_pct = 40;
        mac_ready_pct = 70; mac_valid_pct = 60;
        rsp_ready_pct = 80;
        watchdog_cycles = 400000;
      end
      "overflow_leaf": begin
        reenc_ready_pct = 25;
        rsp_ready_pct = 90;
        watchdog_cycles = 300000;
      end
      "overflow_l1": begin
        dram_lat_min = 1; dram_lat_max = 4;
        mac_lat_min = 1; mac_lat_max = 3;
        watchdog_cycles = 400000;
      end
      "overflow_root": begin
        dram_lat_min = 1; dram_lat_max = 4;
        mac_lat_min = 1; mac_lat_max = 3;
        watchdog_cycles = 400000;
      end
      "mac_error": begin
        watchdog_cycles = 200000;
      end
      "backpressure": begin
        rsp_ready_pct = 45; dram_ready_pct = 50; fill_valid_pct = 50;
        mac_ready_pct = 50; mac_valid_pct = 50; reenc_ready_pct = 30;
        dram_lat_min = 1; dram_lat_max = 40;
        mac_lat_min = 1; mac_lat_max = 20;
        bogus_per_mille = 40;
        watchdog_cycles = 300000;
      end
      "registers": begin
        watchdog_cycles = 60000;
      end
      "reset_core": begin
        bogus_per_mille = 10;
        watchdog_cycles = 200000;
      end
      "reset_reg": begin
        rsp_ready_pct = 70;
        watchdog_cycles = 200000;
      end
      "reset_both": begin
        rsp_ready_pct = 80;
        watchdog_cycles = 200000;
      end
      "outstanding": begin
        dram_lat_min = 4; dram_lat_max = 10;
        watchdog_cycles = 300000;
      end
      default: begin
        $display("BENCH FAIL unknown run %s", test_name);
        $finish;
      end
    endcase
  endtask

  task automatic finish_report();
    int unanswered;
    int missing_reenc;
    unanswered = 0;
    for (int n = 0; n < request_count; n++)
      if (issued[stim(n)[48:36]] && !answered[stim(n)[48:36]] && !lost[stim(n)[48:36]]) begin
        unanswered++;
        if (unanswered <= 8)
          $display("unanswered: request %0d (%s leaf %h line %0d), accepted at cycle %0d",
                   stim(n)[48:36], stim(n)[55] ? "write" : "read", stim(n)[35:12], stim(n)[11:6], accept_cycle[stim(n)[48:36]]);
      end
    missing_reenc = 0;
    for (int k = 0; k < reenc_count; k++)
      if (!reenc_consumed[k] && issued[int'(case_mem[REENC_BASE + 8*k + 5][12:0])]
          && !lost[int'(case_mem[REENC_BASE + 8*k + 5][12:0])]) missing_reenc++;
    if (unanswered) fail($sformatf("%0d accepted requests never answered", unanswered));
    begin
      int unverified;
      unverified = 0;
      for (int k = 0; k < QUEUE_DEPTH; k++) if (landed_valid[k]) unverified++;
      if (unverified) fail($sformatf("%0d fetched nodes never verified", unverified));
    end
    if (missing_reenc) fail($sformatf("%0d re-encryption requests never sent", missing_reenc));
    $display("run %s: %0d cycles, %0d requests accepted, %0d answered, %0d fetches, %0d verifies (%0d failing), %0d write-backs, %0d re-encryptions, %0d stale replies",
             test_name, cycle, accepted_total, answered_total, fetch_count, verify_count, verify_fail_count,
             sign_count, reenc_seen, bogus_sent);
    $display("most in flight at once: %0d fetches, %0d MAC requests; replies out of order: %0d fills, %0d MAC results",
             fetches_max, macs_max, fills_reordered, results_reordered);
    if (reg_accesses > 0)
      $display("register accesses: %0d, %0.1f reg_clk cycles each", reg_accesses, real'(reg_cycles_total) / reg_accesses);
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", fails);
    $finish;
  endtask

  // main sequence
  initial begin : sequencer
    logic [63:0] mac;
    logic [447:0] counters;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    for (int i = 0; i < 8192; i++) begin
      issued[i] = 0; answered[i] = 0; lost[i] = 0; reenc_done[i] = 0;
      accept_cycle[i] = 0; accept_seq[i] = 0;
    end
    for (int k = 0; k < 1024; k++) reenc_consumed[k] = 0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin fq_valid[k] = 0; mq_valid[k] = 0; landed_valid[k] = 0; end
    for (int b = 0; b < 8; b++) begin bank_fetches[b] = 0; bank_fetches_max[b] = 0; end
    for (int t = 0; t < 256; t++) tag_at_reset[t] = 1'b0;
    for (int k = 0; k < 8; k++) begin burst_active[k] = 0; isolated_seen[k] = 0; end
    for (int k = 0; k < 32768; k++) case_mem[k] = '0;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    $readmemh({case_dir, "/", test_name, ".hex"}, case_mem);
    request_count = int'(param(P_COUNT));
    for (int n = 0; n < request_count; n++) position_of[int'(stim(n)[48:36])] = n;
    for (int k = 0; k < EVENT_KINDS; k++) begin event_count[k] = 0; event_mark[k] = 0; end
    reenc_count = int'(param(P_REENC));
    corrupt_count = int'(param(P_CORRUPT));
    phase_count = int'(param(P_PHASES));
    if (request_count == 0) begin
      $display("BENCH FAIL no case data for run %s", test_name);
      $finish;
    end
    $display("run %s: %0d requests, %0d re-encryptions, %0d phases, seed %0d",
             test_name, request_count, reenc_count, phase_count, seed);
    configure();

    // check the MAC function against the reference model
    for (int word = 0; word < 7; word++) counters[64*word +: 64] = case_mem[PARAM_BASE + P_MAC + 2 + word][63:0];
    mac = mac_of(case_mem[PARAM_BASE + P_MAC][31:0], case_mem[PARAM_BASE + P_MAC + 1][63:0], case_mem[PARAM_BASE + P_MAC][37:32], counters);
    if (mac !== case_mem[PARAM_BASE + P_MAC + 9][63:0]) fail("MAC function differs from the reference model");

    // power-on reset of both domains, with a falling edge so asynchronous resets act at once
    #(0.5);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(period_ns * 3.3);
    checks_on = 1'b1;
    #(60.0);
    reg_rst_n = 1'b1;
    #(period_ns * 20.0 + 0.31);
    rst_n = 1'b1;

    if (test_name == "registers") run_registers_reset_values();
    start_up(0);
    case (test_name)
      "workload":      run_workload();
      "same_node":     run_same_node();
      "misses":        run_misses();
      "overflow_leaf": run_overflow_leaf();
      "overflow_l1":   run_overflow_l1();
      "overflow_root": run_overflow_root();
      "mac_error":     run_mac_error();
      "registers":     run_registers();
      "reset_core":    run_reset_core();
      "reset_reg":     run_reset_reg();
      "reset_both":    run_reset_both();
      "backpressure":  run_backpressure();
      "outstanding":   run_outstanding();
      default:         drv_enable = 1'b1;
    endcase

    // drain and report
    begin
      int waited;
      waited = 0;
      while (!drv_done && waited < 400000) begin @(posedge clk); waited++; end
      if (!drv_done) fail($sformatf("stimulus stopped at request %0d (sync %0d)", drv_index, sync_at));
    end
    wait_drain();
    wait_cycles(200);
    wait_idle();

    if (test_name == "workload") begin
      int pct;
      pct = int'(window_responses) * 100 / 2048;
      $display("FIGURE throughput_pct %0d", pct);
      $display("FIGURE hit_latency_cycles %0d", isolated_latency_max);
      $display("hits in shuffled bank order: %0d responses in 512 cycles, largest latency %0d cycles",
               shuffle_responses, sust_latency_max);
      if (rotate_last_rsp < sust_first_rsp + 64 + 2048) fail("sustained hit phase shorter than the throughput window");
      if (pct < 100) fail($sformatf("throughput %0d%% in the sustained hit phase", pct));
      if (isolated_latency_max > 9) fail($sformatf("hit latency %0d cycles", isolated_latency_max));
      for (int b = 0; b < 8; b++) if (!isolated_seen[b]) fail($sformatf("no isolated hit measured in bank %0d", b));
      $display("requests queued behind a parked write: %0d responses, %0d idle cycles among those of a bank", burst_responses, bubbles);
      if (burst_responses == 0) fail("no responses of requests queued behind a parked write");
      if (bubbles != 0) fail($sformatf("%0d idle response cycles among requests queued behind a parked write", bubbles));
    end
    if (test_name == "outstanding") begin
      int smallest;
      smallest = bank_fetches_max[0];
      for (int b = 1; b < 8; b++) if (bank_fetches_max[b] < smallest) smallest = bank_fetches_max[b];
      $display("most leaf fetches in flight at once in banks 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
               bank_fetches_max[0], bank_fetches_max[1], bank_fetches_max[2], bank_fetches_max[3],
               bank_fetches_max[4], bank_fetches_max[5], bank_fetches_max[6], bank_fetches_max[7]);
      if (rate_cycles > 0)
        $display("misses served: %0d in %0d cycles with a miss of the blocks in flight, %0.1f per 1,000 cycles",
                 rate_served, rate_cycles, 1000.0 * rate_served / rate_cycles);
      if (rate_served == 0) fail("no miss of the blocks was served");
      $display("FIGURE outstanding_misses_per_bank %0d", smallest);
      if (smallest < FILL_ENTRIES)
        fail($sformatf("a bank never had more than %0d leaf fetches in flight, FILL_ENTRIES is %0d", smallest, FILL_ENTRIES));
    end
    if (test_name == "reset_core") begin
      $display("tags of fetches in flight at the core resets: %0d, used again after ENABLE: %0d", tags_at_reset, tags_reused);
      if (tags_reused == 0) fail("no tag of a fetch lost in a core reset was used again after ENABLE");
    end
    if (test_name == "same_node") begin
      $display("FIGURE same_node_bubbles %0d", bubbles);
      if (bubbles != 0) fail($sformatf("%0d idle response cycles in back-to-back writes to one leaf", bubbles));
      if (burst_responses == 0) fail("no burst responses seen");
    end
    finish_report();
  end

endmodule
