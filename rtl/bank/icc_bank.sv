// Counter cache bank

module icc_bank #(
  parameter int FILL_ENTRIES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic        req_valid,
  input  logic [51:0] req_data,
  output logic        cnt_credit,
  input  logic        fill_valid,
  input  logic [70:0] fill_data,
  output logic        rsp_request,
  input  logic        rsp_grant,
  output logic        rsp_valid,
  output logic [90:0] rsp_data,
  output logic        node_valid,
  output logic [66:0] node_data,
  output logic        init_done
);

  // operations entering the tag stage
  localparam logic [1:0] OP_REQUEST = 2'd0;
  localparam logic [1:0] OP_INSTALL = 2'd1;
  localparam logic [1:0] OP_DRAIN   = 2'd2;

  // operations after tag compare
  localparam logic [1:0] DO_RESPOND = 2'd0;
  localparam logic [1:0] DO_MISS    = 2'd1;
  localparam logic [1:0] DO_INSTALL = 2'd2;
  localparam logic [1:0] DO_DRAIN   = 2'd3;

  localparam logic [1:0] SOURCE_SRAM      = 2'd0;
  localparam logic [1:0] SOURCE_LINE      = 2'd1;
  localparam logic [1:0] SOURCE_WRITEBACK = 2'd2;

  localparam logic [1:0] ENTRY_FREE   = 2'd0;
  localparam logic [1:0] ENTRY_READY  = 2'd2;
  localparam logic [1:0] ENTRY_REPLAY = 2'd3;

  localparam int RESPONSE_SLOTS = 4;

  // Request words keep the REQ bus bit positions: write 1, key ID 7:2,
  // way mask 11:8, request ID 24:12, leaf 45:25 (set 30:25), slot 51:46.

  logic rst_sync_n;
  logic reset;

  icc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_sync_n)
  );

  assign reset    = ~rst_sync_n;
  assign scan_out = 2'b00;

  // pin registers
  logic        req_valid_q;
  logic [51:0] req_data_q;
  logic        fill_valid_q;
  logic [70:0] fill_data_q;
  logic        grant_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid_q  <= 1'b0;
      fill_valid_q <= 1'b0;
      grant_q      <= 1'b0;
    end else begin
      req_valid_q  <= req_valid;
      fill_valid_q <= fill_valid;
      grant_q      <= rsp_grant;
    end
  end

  always_ff @(posedge clk) begin
    req_data_q  <= req_data;
    fill_data_q <= fill_data;
  end

  // walk command decode
  logic counter_in;
  logic walk_in;
  logic send_entry;
  logic send_overflow;
  logic reenc_done;

  assign counter_in    = req_valid_q & ~req_data_q[0];
  assign walk_in       = req_valid_q & req_data_q[0];
  assign send_entry    = walk_in & (req_data_q[2:1] == 2'd0);
  assign send_overflow = walk_in & (req_data_q[2:1] == 2'd1);
  assign reenc_done    = walk_in & (req_data_q[2:1] == 2'd2);

  // tag clear after reset
  logic       clearing;
  logic [5:0] clear_count;
  logic       init_done_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing    <= 1'b1;
      clear_count <= 6'd0;
      init_done_q <= 1'b0;
    end else if (clearing) begin
      clear_count <= clear_count + 6'd1;
      if (clear_count == 6'd63) begin
        clearing    <= 1'b0;
        init_done_q <= 1'b1;
      end
    end
  end

  // pipeline registers: tag stage
  logic        t_valid;
  logic [1:0]  t_op;
  logic [51:1] t_word;
  logic [1:0]  t_way;
  logic [2:0]  t_entry;
  logic        t_replay;
  logic        t_error;
  logic        t_from_fifo;
  logic        t_from_side;

  // pipeline registers: compare stage
  logic        c_valid;
  logic [1:0]  c_do;
  logic [51:1] c_word;
  logic [1:0]  c_way;
  logic [20:0] c_node;
  logic        c_evict;
  logic [2:0]  c_entry;
  logic        c_replay;
  logic        c_error;

  // pipeline registers: update stage
  logic        d_valid;
  logic [1:0]  d_do;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [51:1] d_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  d_way;
  logic [20:0] d_node;
  logic [1:0]  d_source;
  logic        d_evict;
  logic [2:0]  d_entry;
  logic        d_replay;
  logic        d_error;

  // update unit state
  logic         line_valid;
  logic [20:0]  line_leaf;
  logic [1:0]   line_way;
  logic         writeback_valid;
  logic [20:0]  writeback_leaf;
  logic [1:0]   writeback_way;
  logic [511:0] writeback_data;
  logic         overflow_busy;

  // entries
  logic [1:0]                  entry_state [FILL_ENTRIES];
  logic [20:0]                 entry_leaf [FILL_ENTRIES];
  logic [1:0]                  entry_way [FILL_ENTRIES];
  logic [25:0]                 entry_head [FILL_ENTRIES];
  logic [511:0]                entry_buffer [FILL_ENTRIES];
  logic [FILL_ENTRIES-1:0]     entry_error;
  logic [FILL_ENTRIES-1:0]     entry_full;
  logic [FILL_ENTRIES-1:0]     entry_empty;
  logic [64*FILL_ENTRIES-1:0]  entry_beats;
  logic [FILL_ENTRIES-1:0]     entry_shift;

  // request FIFO with bypass
  logic [50:0] fifo_head;
  logic [2:0]  fifo_count;
  logic        fifo_empty;
  logic        fifo_push;
  logic        fifo_pop;
  logic [51:1] head_word;

  // side register, two deep so that a request already behind a blocked one keeps its order
  logic [50:0] side_head;
  logic [1:0]  side_count;
  logic        side_empty;
  logic        side_push;
  logic        side_pop;
  logic        side_in_flight;

  assign fifo_empty = (fifo_count == 3'd0);
  assign side_empty = (side_count == 2'd0);
  assign head_word  = fifo_empty ? req_data_q[51:1] : fifo_head;

  icc_bank_fifo #(
    .WIDTH (51),
    .DEPTH (4)
  ) u_request_fifo (
    .clk       (clk),
    .reset     (reset),
    .push      (fifo_push),
    .push_data (req_data_q[51:1]),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .count     (fifo_count)
  );

  icc_bank_fifo #(
    .WIDTH (51),
    .DEPTH (2)
  ) u_side_register (
    .clk       (clk),
    .reset     (reset),
    .push      (side_push),
    .push_data (t_word),
    .pop       (side_pop),
    .head      (side_head),
    .count     (side_count)
  );

  // find entries to install, replay and allocate
  logic        install_found;
  logic [2:0]  install_entry;
  logic [20:0] install_leaf;
  logic [1:0]  install_way;
  logic        install_error;
  logic        replay_found;
  logic [2:0]  replay_entry;
  logic [51:1] replay_word;
  logic        replay_error;
  logic        free_found;
  logic [2:0]  free_entry;

  always_comb begin
    install_found = 1'b0;
    install_entry = 3'd0;
    install_leaf  = '0;
    install_way   = 2'd0;
    install_error = 1'b0;
    replay_found  = 1'b0;
    replay_entry  = 3'd0;
    replay_word   = '0;
    replay_error  = 1'b0;
    free_found    = 1'b0;
    free_entry    = 3'd0;
    for (int e = FILL_ENTRIES - 1; e >= 0; e--) begin
      if (entry_state[e] == ENTRY_READY) begin
        install_found = 1'b1;
        install_entry = 3'(e);
        install_leaf  = entry_leaf[e];
        install_way   = entry_way[e];
        install_error = entry_error[e];
      end
      if (entry_state[e] == ENTRY_REPLAY && !entry_empty[e]) begin
        replay_found         = 1'b1;
        replay_entry         = 3'(e);
        replay_error         = entry_error[e];
        replay_word          = '0;
        replay_word[1]       = entry_head[e][0];
        replay_word[7:2]     = entry_head[e][6:1];
        replay_word[24:12]   = entry_head[e][19:7];
        replay_word[45:25]   = entry_leaf[e];
        replay_word[51:46]   = entry_head[e][25:20];
      end
      if (entry_state[e] == ENTRY_FREE) begin
        free_found = 1'b1;
        free_entry = 3'(e);
      end
    end
  end

  // response room for every request between issue and the response queue
  logic [2:0] response_count;
  logic [2:0] in_flight;
  logic       response_room;

  assign in_flight = 3'(t_valid && t_op == OP_REQUEST)
                   + 3'(c_valid && c_do == DO_RESPOND)
                   + 3'(d_valid && d_do == DO_RESPOND);
  assign response_room = (response_count + in_flight) < 3'(RESPONSE_SLOTS);

  // A write may not enter while a write to another leaf is in flight, while
  // it would displace the line register into a full write-back register, or
  // while the overflow buffer is busy. The first rule leaves at most one node
  // change per pass, so one write-back register is enough and a second
  // overflow cannot arrive before the first is cleared.
  logic        t_writes;
  logic        c_writes;
  logic        d_writes;
  logic [51:1] candidate_word [3];
  logic [2:0]  candidate_error;
  logic [2:0]  candidate_ok;

  assign t_writes = t_valid & (t_op == OP_REQUEST) & t_word[1] & ~t_error;
  assign c_writes = c_valid & (c_do == DO_RESPOND) & c_word[1] & ~c_error;
  assign d_writes = d_valid & (d_do == DO_RESPOND) & d_word[1] & ~d_error;

  assign candidate_word[0]  = replay_word;
  assign candidate_word[1]  = side_head;
  assign candidate_word[2]  = head_word;
  assign candidate_error    = {1'b0, 1'b0, replay_error};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      candidate_ok[i] = response_room;
      if (candidate_word[i][1] && !candidate_error[i]) begin
        if (overflow_busy) begin
          candidate_ok[i] = 1'b0;
        end
        if (t_writes && t_word[45:25] != candidate_word[i][45:25]) begin
          candidate_ok[i] = 1'b0;
        end
        if (c_writes && c_node != candidate_word[i][45:25]) begin
          candidate_ok[i] = 1'b0;
        end
        if (d_writes && d_node != candidate_word[i][45:25]) begin
          candidate_ok[i] = 1'b0;
        end
        if (writeback_valid && !(line_valid && line_leaf == candidate_word[i][45:25])) begin
          candidate_ok[i] = 1'b0;
        end
      end
    end
  end

  // issue: drain, install, replay, side register, FIFO
  logic drain_candidate;
  logic issue_drain;
  logic issue_install;
  logic issue_replay;
  logic issue_side;
  logic issue_fifo;
  logic issue_request;
  logic issue_error;
  logic [51:1] issue_word;

  assign drain_candidate = writeback_valid
                         & ~(t_valid && t_op == OP_DRAIN)
                         & ~(c_valid && c_do == DO_DRAIN);

  // Drain only in a slot that no ready request wants. The write-back register
  // stays a bypass source and counts as dirty for victim choice meanwhile, so
  // a run of writes to the leaf in the line register is not broken by it.
  logic request_ready;

  assign request_ready = (replay_found & candidate_ok[0])
                       | (~side_empty & ~side_in_flight & candidate_ok[1])
                       | (side_empty & (~fifo_empty | counter_in) & candidate_ok[2]);
  assign issue_drain   = ~clearing & drain_candidate & ~request_ready;
  assign issue_install = ~clearing & ~issue_drain & install_found;
  assign issue_replay  = ~clearing & ~issue_drain & ~issue_install & replay_found & candidate_ok[0];
  assign issue_side    = ~clearing & ~issue_drain & ~issue_install & ~issue_replay
                       & ~side_empty & ~side_in_flight & candidate_ok[1];
  assign issue_fifo    = ~clearing & ~issue_drain & ~issue_install & ~issue_replay & ~issue_side
                       & side_empty & (~fifo_empty | counter_in) & candidate_ok[2];
  assign issue_request = issue_replay | issue_side | issue_fifo;
  assign issue_error   = issue_replay & replay_error;

  always_comb begin
    if (issue_drain) begin
      issue_word         = '0;
      issue_word[45:25]  = writeback_leaf;
    end else if (issue_install) begin
      issue_word         = '0;
      issue_word[45:25]  = install_leaf;
    end else if (issue_replay) begin
      issue_word = replay_word;
    end else if (issue_side) begin
      issue_word = side_head;
    end else begin
      issue_word = head_word;
    end
  end

  assign fifo_pop  = issue_fifo & ~fifo_empty;
  assign fifo_push = counter_in & ~(issue_fifo & fifo_empty);

  // tag SRAMs, read at issue, written by the clear, installs and drains
  logic [3:0]  tag_enable;
  logic [3:0]  tag_write;
  logic [5:0]  tag_address;
  logic [20:0] tag_write_data;
  logic [20:0] tag_read [4];

  always_comb begin
    tag_enable     = 4'b0000;
    tag_write      = 4'b0000;
    tag_address    = issue_word[30:25];
    tag_write_data = 21'd0;
    if (clearing) begin
      tag_enable  = 4'b1111;
      tag_write   = 4'b1111;
      tag_address = clear_count;
    end else if (issue_drain) begin
      tag_enable[writeback_way] = 1'b1;
      tag_write[writeback_way]  = 1'b1;
      tag_write_data            = {3'b001, 1'b1, 2'b00, writeback_leaf[20:6]};
    end else if (issue_install) begin
      tag_enable[install_way] = 1'b1;
      tag_write[install_way]  = 1'b1;
      if (!install_error) begin
        tag_write_data = {3'b000, 1'b1, 2'b00, install_leaf[20:6]};
      end
    end else if (issue_request && !issue_error) begin
      tag_enable = 4'b1111;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_tag
    icc_sram_tag u_tag (
      .clk        (clk),
      .enable     (tag_enable[w]),
      .write      (tag_write[w]),
      .address    (tag_address),
      .write_data (tag_write_data),
      .read_data  (tag_read[w])
    );
  end

  // tag stage register
  always_ff @(posedge clk) begin
    if (reset) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= issue_drain | issue_install | issue_request;
    end
  end

  always_ff @(posedge clk) begin
    t_word      <= issue_word;
    t_replay    <= issue_replay;
    t_from_fifo <= issue_fifo;
    t_from_side <= issue_side;
    if (issue_drain) begin
      t_op    <= OP_DRAIN;
      t_way   <= writeback_way;
      t_error <= 1'b0;
    end else if (issue_install) begin
      t_op    <= OP_INSTALL;
      t_way   <= install_way;
      t_error <= install_error;
    end else begin
      t_op    <= OP_REQUEST;
      t_way   <= 2'd0;
      t_error <= issue_error;
    end
    t_entry <= issue_install ? install_entry : replay_entry;
  end

  // side register in flight: its head is in the tag stage
  always_ff @(posedge clk) begin
    if (reset) begin
      side_in_flight <= 1'b0;
    end else if (issue_side) begin
      side_in_flight <= 1'b1;
    end else if (t_valid && t_from_side) begin
      side_in_flight <= 1'b0;
    end
  end

  // tag compare
  logic [20:0] t_leaf;
  logic [5:0]  t_set;
  logic [3:0]  way_valid;
  logic [3:0]  way_dirty;
  logic [3:0]  tag_match;
  logic [3:0]  claimed;
  logic [3:0]  filling;
  logic [3:0]  in_use;
  logic [3:0]  allowed;
  logic [3:0]  eligible;
  logic [3:0]  hit_ways;
  logic        hit;
  logic [1:0]  hit_way;
  logic        victim_found;
  logic [1:0]  victim_way;
  logic        victim_dirty;
  logic [FILL_ENTRIES-1:0] entry_match;
  logic        match_found;
  logic        match_full;
  logic [2:0]  match_entry;

  assign t_leaf = t_word[45:25];
  assign t_set  = t_leaf[5:0];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = tag_read[w][17];
      way_dirty[w] = tag_read[w][18];
      tag_match[w] = tag_read[w][17] & (tag_read[w][16:15] == 2'd0)
                   & (tag_read[w][14:0] == t_leaf[20:6]);
    end
  end

  // claims of the entries on this set, and entries holding this leaf
  always_comb begin
    claimed     = 4'b0000;
    filling     = 4'b0000;
    entry_match = '0;
    match_found = 1'b0;
    match_full  = 1'b0;
    match_entry = 3'd0;
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (entry_state[e] != ENTRY_FREE && entry_leaf[e][5:0] == t_set) begin
        claimed[entry_way[e]] = 1'b1;
        if (entry_state[e] != ENTRY_REPLAY) begin
          filling[entry_way[e]] = 1'b1;
        end
      end
      entry_match[e] = (entry_state[e] != ENTRY_FREE) & (entry_leaf[e] == t_leaf);
    end
    for (int e = FILL_ENTRIES - 1; e >= 0; e--) begin
      if (entry_match[e]) begin
        match_found = 1'b1;
        match_full  = entry_full[e];
        match_entry = 3'(e);
      end
    end
  end

  // a way is in use while a request that hit it is between compare and merge
  always_comb begin
    in_use = 4'b0000;
    if (c_valid && c_do == DO_RESPOND && !c_error && c_node[5:0] == t_set) begin
      in_use[c_way] = 1'b1;
    end
    if (d_valid && d_do == DO_RESPOND && !d_error && d_node[5:0] == t_set) begin
      in_use[d_way] = 1'b1;
    end
  end

  assign allowed  = (t_word[11:8] == 4'd0) ? 4'b1111 : t_word[11:8];
  assign eligible = allowed & ~claimed & ~in_use;
  assign hit_ways = tag_match & ~filling;
  assign hit      = |hit_ways;

  always_comb begin
    if (hit_ways[0]) begin
      hit_way = 2'd0;
    end else if (hit_ways[1]) begin
      hit_way = 2'd1;
    end else if (hit_ways[2]) begin
      hit_way = 2'd2;
    end else begin
      hit_way = 2'd3;
    end
  end

  // the line and write-back registers make their ways dirty
  assign victim_dirty = way_valid[victim_way]
                      & (way_dirty[victim_way]
                         | (line_valid && line_leaf[5:0] == t_set && line_way == victim_way)
                         | (writeback_valid && writeback_leaf[5:0] == t_set
                            && writeback_way == victim_way));

  // decide the request's path
  logic t_request;
  logic respond;
  logic miss;
  logic append;
  logic park;
  logic [2:0] append_entry;

  assign t_request = t_valid & (t_op == OP_REQUEST);

  always_comb begin
    respond = 1'b0;
    miss    = 1'b0;
    append  = 1'b0;
    park    = 1'b0;
    if (t_request) begin
      if (t_error) begin
        respond = 1'b1;
      end else if (t_from_fifo && !side_empty) begin
        park = 1'b1;
      end else if (t_replay) begin
        respond = 1'b1;
      end else if (match_found) begin
        if (match_full) begin
          park = 1'b1;
        end else begin
          append = 1'b1;
        end
      end else if (hit) begin
        respond = 1'b1;
      end else if (free_found && victim_found) begin
        miss = 1'b1;
      end else begin
        park = 1'b1;
      end
    end
  end

  assign append_entry = miss ? free_entry : match_entry;
  assign side_push    = park & ~t_from_side;
  assign side_pop     = t_valid & t_from_side & ~park;

  icc_bank_plru u_plru (
    .clk          (clk),
    .clear        (clearing),
    .clear_set    (clear_count),
    .lookup_set   (t_set),
    .way_valid    (way_valid),
    .eligible     (eligible),
    .touch        ((respond & ~t_error) | miss),
    .touch_way    (miss ? victim_way : hit_way),
    .victim_found (victim_found),
    .victim_way   (victim_way)
  );

  // compare stage register
  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= t_valid & ((t_op != OP_REQUEST) | respond | miss);
    end
  end

  always_ff @(posedge clk) begin
    c_word   <= t_word;
    c_evict  <= victim_dirty;
    c_replay <= t_replay;
    c_error  <= t_error;
    if (t_op == OP_INSTALL) begin
      c_do <= DO_INSTALL;
    end else if (t_op == OP_DRAIN) begin
      c_do <= DO_DRAIN;
    end else if (miss) begin
      c_do <= DO_MISS;
    end else begin
      c_do <= DO_RESPOND;
    end
    if (t_op != OP_REQUEST) begin
      c_way <= t_way;
    end else if (miss) begin
      c_way <= victim_way;
    end else begin
      c_way <= hit_way;
    end
    c_node  <= miss ? {tag_read[victim_way][14:0], t_set} : t_leaf;
    c_entry <= miss ? free_entry : t_entry;
  end

  // take the newest copy: the write now merging, the line register, the write-back register
  logic       d_merges;
  logic [1:0] c_source;

  assign d_merges = d_writes;

  always_comb begin
    c_source = SOURCE_SRAM;
    if (d_merges && d_node == c_node) begin
      c_source = SOURCE_LINE;
    end else if (line_valid && line_leaf == c_node) begin
      c_source = d_merges ? SOURCE_WRITEBACK : SOURCE_LINE;
    end else if (writeback_valid && writeback_leaf == c_node) begin
      c_source = SOURCE_WRITEBACK;
    end
  end

  // data SRAMs at {way, set}
  logic         data_enable;
  logic         data_write;
  logic [7:0]   data_address;
  logic [511:0] data_write_data;
  logic [511:0] data_read;
  logic [511:0] install_data;

  always_comb begin
    install_data = entry_buffer[0];
    for (int e = 1; e < FILL_ENTRIES; e++) begin
      if (c_entry == 3'(e)) begin
        install_data = entry_buffer[e];
      end
    end
  end

  assign data_write   = c_valid & (((c_do == DO_INSTALL) & ~c_error) | (c_do == DO_DRAIN));
  assign data_enable  = data_write
                      | (c_valid & (c_source == SOURCE_SRAM)
                         & (((c_do == DO_RESPOND) & ~c_error) | ((c_do == DO_MISS) & c_evict)));
  assign data_address = {c_way, c_node[5:0]};
  assign data_write_data = (c_do == DO_DRAIN) ? writeback_data : install_data;

  for (genvar q = 0; q < 4; q++) begin : g_data
    icc_sram_data u_data (
      .clk        (clk),
      .enable     (data_enable),
      .write      (data_write),
      .address    (data_address),
      .write_data (data_write_data[128 * q +: 128]),
      .read_data  (data_read[128 * q +: 128])
    );
  end

  // update stage register
  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid & ((c_do == DO_RESPOND) | (c_do == DO_MISS));
    end
  end

  always_ff @(posedge clk) begin
    d_do     <= c_do;
    d_word   <= c_word;
    d_way    <= c_way;
    d_node   <= c_node;
    d_source <= c_source;
    d_evict  <= c_evict;
    d_entry  <= c_entry;
    d_replay <= c_replay;
    d_error  <= c_error;
  end

  // counter update
  logic [511:0] update_node;
  logic [63:0]  response_major;
  logic [5:0]   response_minor;
  logic         overflow;
  logic [447:0] overflow_counters;
  logic         d_respond;
  logic         d_evicts;

  assign d_respond = d_valid & (d_do == DO_RESPOND);
  assign d_evicts  = d_valid & (d_do == DO_MISS) & d_evict;

  icc_bank_update u_update (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .sram_node         (data_read),
    .source            (d_source),
    .update_valid      (d_respond & ~d_error),
    .update_write      (d_word[1]),
    .update_slot       (d_word[51:46]),
    .update_node       (d_node),
    .update_way        (d_way),
    .evict_valid       (d_evicts),
    .drain_done        (c_valid && c_do == DO_DRAIN),
    .reenc_done        (reenc_done),
    .node              (update_node),
    .response_major    (response_major),
    .response_minor    (response_minor),
    .overflow          (overflow),
    .overflow_busy     (overflow_busy),
    .line_valid        (line_valid),
    .line_leaf         (line_leaf),
    .line_way          (line_way),
    .writeback_valid   (writeback_valid),
    .writeback_leaf    (writeback_leaf),
    .writeback_way     (writeback_way),
    .writeback_data    (writeback_data),
    .overflow_counters (overflow_counters)
  );

  // response and jobs
  logic [88:0] response;
  logic        job_valid;
  logic [46:0] job;
  logic [2:0]  announce;

  always_comb begin
    response        = '0;
    response[88]    = d_replay;
    response[87:84] = d_word[7:4];
    response[13:1]  = d_word[24:12];
    response[0]     = d_error;
    if (!d_error) begin
      response[83:78] = response_minor;
      response[77:14] = response_major;
    end
  end

  assign job_valid = (d_valid & (d_do == DO_MISS)) | overflow;
  assign job       = {overflow, d_evicts, d_entry, d_word[45:25], d_node[20:6], d_word[7:2]};
  assign announce  = 3'(respond)
                   + 3'(d_valid && d_do == DO_MISS)
                   + 3'(d_evicts)
                   + 3'(overflow);

  logic        out_valid;
  logic [90:0] out_data;
  logic        request_q;

  icc_bank_output #(
    .FILL_ENTRIES (FILL_ENTRIES)
  ) u_output (
    .clk            (clk),
    .reset          (reset),
    .grant          (grant_q),
    .response_valid (d_respond),
    .response       (response),
    .response_hold  (overflow),
    .hold_active    (overflow_busy),
    .job_valid      (job_valid),
    .job            (job),
    .announce       (announce),
    .request        (request_q),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .response_count (response_count)
  );

  // fill/evict entries
  logic [FILL_ENTRIES-1:0] fill_beat;

  for (genvar e = 0; e < FILL_ENTRIES; e++) begin : g_entry
    assign fill_beat[e] = fill_valid_q & (fill_data_q[69:67] == 3'(e));
    assign entry_beats[64 * e +: 64] = entry_buffer[e][63:0];

    icc_bank_entry u_entry (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .allocate       (miss && free_entry == 3'(e)),
      .allocate_leaf  (t_leaf),
      .allocate_way   (victim_way),
      .append         ((miss || append) && append_entry == 3'(e)),
      .append_waiter  ({t_word[51:46], t_word[24:12], t_word[7:2], t_word[1]}),
      .replay_pop     (issue_replay && replay_entry == 3'(e)),
      .install_issue  (issue_install && install_entry == 3'(e)),
      .fill_beat      (fill_beat[e]),
      .fill_last      (fill_data_q[66:64] == 3'd7),
      .fill_error     (fill_data_q[70]),
      .fill_beat_data (fill_data_q[63:0]),
      .evict_load     (d_evicts && d_entry == 3'(e)),
      .evict_data     (update_node),
      .stream_shift   (entry_shift[e]),
      .state          (entry_state[e]),
      .error          (entry_error[e]),
      .leaf           (entry_leaf[e]),
      .way            (entry_way[e]),
      .list_full      (entry_full[e]),
      .list_empty     (entry_empty[e]),
      .list_head      (entry_head[e]),
      .buffer         (entry_buffer[e])
    );
  end

  // NODE bus
  logic        node_valid_q;
  logic [66:0] node_data_q;

  icc_bank_node #(
    .FILL_ENTRIES (FILL_ENTRIES)
  ) u_node (
    .clk               (clk),
    .reset             (reset),
    .send_entry        (send_entry),
    .send_overflow     (send_overflow),
    .send_number       (req_data_q[5:3]),
    .entry_beats       (entry_beats),
    .overflow_counters (overflow_counters),
    .entry_shift       (entry_shift),
    .node_valid_q      (node_valid_q),
    .node_data_q       (node_data_q)
  );

  // credit for each request taken out of the FIFO
  logic credit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= issue_fifo;
    end
  end

  // outputs, held low while the reset is seen
  assign cnt_credit  = credit_q & rst_sync_n;
  assign rsp_request = request_q & rst_sync_n;
  assign rsp_valid   = grant_q & out_valid & rst_sync_n;
  assign rsp_data    = out_data & {91{grant_q & out_valid}};
  assign node_valid  = node_valid_q & rst_sync_n;
  assign node_data   = node_data_q;
  assign init_done   = init_done_q & rst_sync_n;

  // replays always find their node installed
  assert property (@(posedge clk) disable iff (reset)
    (t_request && t_replay && !t_error) |-> hit);

endmodule
