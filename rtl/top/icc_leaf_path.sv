// Leaf path of the walk tracker

module icc_leaf_path #(
  parameter int FILL_ENTRIES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [31:0]  dram_base,

  // leaf fetch records from the sequencer
  input  logic         record_write,
  input  logic [2:0]   record_bank,
  input  logic [2:0]   record_entry,
  input  logic [20:0]  record_leaf,
  input  logic [5:0]   record_minor,
  input  logic [63:0]  slot_major,
  input  logic         parent_end,
  output logic         record_ready,
  output logic         fetches_outstanding,
  input  logic         fetch_sent,
  input  logic [5:0]   fetch_sent_entry,

  // fill port
  input  logic         dram_fill_valid,
  input  logic [519:0] dram_fill_data,
  output logic         fill_ready,

  // leaf verifies on the MAC link
  output logic         verify_request,
  output logic [1:0]   verify_buffer,
  output logic [31:0]  verify_address,
  output logic [69:0]  verify_parent,
  output logic [447:0] verify_counters,
  input  logic         verify_grant,
  input  logic         verify_sent,
  input  logic [1:0]   verify_sent_buffer,
  input  logic         result_valid,
  input  logic [1:0]   result_buffer,
  input  logic [63:0]  result_mac,

  // error fill for a miss whose ancestor failed
  input  logic         error_request,
  input  logic [2:0]   error_bank,
  input  logic [2:0]   error_entry,
  output logic         error_ack,

  // FILL bus
  output logic [7:0]   fill_valid,
  output logic [70:0]  fill_data,

  output logic         integrity_error,
  output logic         idle
);

  localparam int BUFFERS = 4;
  localparam int PARENTS = 4;

  typedef enum logic [2:0] {
    FREE,
    LANDED,
    WAITING,
    GRANTED,
    VERIFYING,
    VERIFIED,
    STREAMING
  } buffer_state_t;

  // records, one per bank entry
  logic [7:0][FILL_ENTRIES-1:0] record_valid_q;
  logic [7:0][FILL_ENTRIES-1:0] record_sent_q;
  logic [7:0][FILL_ENTRIES-1:0] record_clk;
  logic [7:0][FILL_ENTRIES-1:0] record_load;
  logic [20:0] record_leaf_q  [8][FILL_ENTRIES];
  logic [5:0]  record_minor_q [8][FILL_ENTRIES];
  logic [1:0]  record_parent_q[8][FILL_ENTRIES];

  // parent registers
  logic [PARENTS-1:0][5:0]  parent_count_q;
  logic [PARENTS-1:0][63:0] parent_major_q;
  logic                     current_valid_q;
  logic [1:0]               current_q;
  logic [PARENTS-1:0]       parent_free;
  logic [1:0]               free_parent;
  logic                     parent_available;
  logic [1:0]               record_parent;
  logic [PARENTS-1:0]       parent_increment;
  logic [PARENTS-1:0]       parent_decrement;

  // landing buffers
  buffer_state_t            state_q [BUFFERS];
  logic [BUFFERS-1:0][511:0] node_q;
  logic [BUFFERS-1:0][7:0]   tag_q;
  logic [BUFFERS-1:0][20:0]  leaf_q;
  logic [BUFFERS-1:0][5:0]   minor_q;
  logic [BUFFERS-1:0][63:0]  major_q;
  logic [BUFFERS-1:0]        pass_q;
  logic [BUFFERS-1:0]        node_clk;
  logic [BUFFERS-1:0]        field_clk;
  logic [BUFFERS-1:0]        land;
  logic [BUFFERS-1:0]        allocate_q;
  logic [BUFFERS-1:0]        free_now;
  logic [BUFFERS-1:0]        free_next;
  logic [BUFFERS-1:0]        release_buffer;
  logic [BUFFERS-1:0]        waiting;
  logic [BUFFERS-1:0]        verified;
  logic                      fill_ready_q;
  logic                      leaf_fill;

  // claim stage
  logic       landed_q;
  logic [1:0] landed_buffer_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] claim_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] claim_bank;
  logic [2:0] claim_entry;
  logic       claim_hit;
  logic       claim_take;
  logic [20:0] claim_leaf;
  logic [5:0]  claim_minor;
  logic [1:0]  claim_parent;

  // verify and result
  logic [1:0]  verify_pick;
  logic [63:0] buffer_mac;
  logic        result_take;
  logic        result_fail;
  logic        error_q;

  // streamer
  logic       stream_active_q;
  logic       stream_is_error_q;
  logic [1:0] stream_buffer_q;
  logic [2:0] stream_bank_q;
  logic [2:0] stream_entry_q;
  logic       stream_pass_q;
  logic [2:0] beat_q;
  logic       stream_start_error;
  logic       stream_start_buffer;
  logic [1:0] stream_pick;

  // find a free parent register
  always_comb begin
    free_parent = '0;
    for (int p = PARENTS - 1; p >= 0; p--) begin
      parent_free[p] = (parent_count_q[p] == 6'd0) && !(current_valid_q && (current_q == 2'(p)));
      if (parent_free[p])
        free_parent = 2'(p);
    end
  end

  assign parent_available = |parent_free;
  assign record_ready     = current_valid_q || parent_available;
  assign record_parent    = current_valid_q ? current_q : free_parent;

  // claim the record named by the landed fill's tag
  assign claim_tag   = tag_q[landed_buffer_q];
  assign claim_bank  = claim_tag[5:3];
  assign claim_entry = claim_tag[2:0];

  always_comb begin
    claim_hit    = 1'b0;
    claim_leaf   = '0;
    claim_minor  = '0;
    claim_parent = '0;
    for (int b = 0; b < 8; b++) begin
      for (int e = 0; e < FILL_ENTRIES; e++) begin
        if (claim_bank == 3'(b) && claim_entry == 3'(e)) begin
          claim_hit    = record_valid_q[b][e] && record_sent_q[b][e];
          claim_leaf   = record_leaf_q[b][e];
          claim_minor  = record_minor_q[b][e];
          claim_parent = record_parent_q[b][e];
        end
      end
    end
  end

  assign claim_take = landed_q && claim_hit;

  // parent register counts
  always_comb begin
    parent_increment = '0;
    parent_decrement = '0;
    if (record_write)
      parent_increment[record_parent] = 1'b1;
    if (claim_take)
      parent_decrement[claim_parent] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parent_count_q  <= '0;
      current_valid_q <= 1'b0;
      current_q       <= '0;
    end else begin
      for (int p = 0; p < PARENTS; p++) begin
        if (parent_increment[p] && !parent_decrement[p])
          parent_count_q[p] <= parent_count_q[p] + 6'd1;
        else if (parent_decrement[p] && !parent_increment[p])
          parent_count_q[p] <= parent_count_q[p] - 6'd1;
      end
      if (parent_end) begin
        current_valid_q <= 1'b0;
      end else if (record_write && !current_valid_q) begin
        current_valid_q <= 1'b1;
        current_q       <= free_parent;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_write && !current_valid_q)
      parent_major_q[free_parent] <= slot_major;
  end

  // records
  always_comb begin
    record_load = '0;
    for (int b = 0; b < 8; b++) begin
      for (int e = 0; e < FILL_ENTRIES; e++) begin
        record_load[b][e] = record_write && (record_bank == 3'(b)) && (record_entry == 3'(e));
      end
    end
  end

  // a record takes fills from the transfer of its fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= '0;
      record_sent_q  <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        for (int e = 0; e < FILL_ENTRIES; e++) begin
          if (record_load[b][e]) begin
            record_valid_q[b][e] <= 1'b1;
            record_sent_q[b][e]  <= 1'b0;
          end else if (claim_take && claim_bank == 3'(b) && claim_entry == 3'(e)) begin
            record_valid_q[b][e] <= 1'b0;
          end
          if (fetch_sent && fetch_sent_entry == {3'(b), 3'(e)})
            record_sent_q[b][e] <= 1'b1;
        end
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar e = 0; e < FILL_ENTRIES; e++) begin : g_entry
      icc_clock_gate u_record_gate (
        .clk       (clk),
        .enable    (record_load[b][e]),
        .scan_en   (scan_en),
        .gated_clk (record_clk[b][e])
      );

      logic [20:0] leaf;
      logic [5:0]  minor;
      logic [1:0]  parent;

      always_ff @(posedge record_clk[b][e]) begin
        leaf   <= record_leaf;
        minor  <= record_minor;
        parent <= record_parent;
      end

      assign record_leaf_q[b][e]   = leaf;
      assign record_minor_q[b][e]  = minor;
      assign record_parent_q[b][e] = parent;
    end
  end

  assign fetches_outstanding = |record_valid_q;

  // land a leaf fill in the buffer chosen at the previous edge
  assign leaf_fill = dram_fill_valid && fill_ready_q && (dram_fill_data[519:518] == 2'b10);
  assign land      = leaf_fill ? allocate_q : '0;

  for (genvar k = 0; k < BUFFERS; k++) begin : g_buffer
    icc_clock_gate u_node_gate (
      .clk       (clk),
      .enable    (land[k]),
      .scan_en   (scan_en),
      .gated_clk (node_clk[k])
    );

    logic [511:0] node;
    logic [7:0]   tag;
    logic [20:0]  leaf;
    logic [5:0]   minor;
    logic [63:0]  major;

    always_ff @(posedge node_clk[k]) begin
      node <= dram_fill_data[511:0];
      tag  <= dram_fill_data[519:512];
    end

    icc_clock_gate u_field_gate (
      .clk       (clk),
      .enable    (claim_take && (landed_buffer_q == 2'(k))),
      .scan_en   (scan_en),
      .gated_clk (field_clk[k])
    );

    always_ff @(posedge field_clk[k]) begin
      leaf  <= claim_leaf;
      minor <= claim_minor;
      major <= parent_major_q[claim_parent];
    end

    assign node_q[k]  = node;
    assign tag_q[k]   = tag;
    assign leaf_q[k]  = leaf;
    assign minor_q[k] = minor;
    assign major_q[k] = major;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_q        <= 1'b0;
      landed_buffer_q <= '0;
    end else begin
      landed_q <= leaf_fill;
      for (int k = 0; k < BUFFERS; k++) begin
        if (land[k])
          landed_buffer_q <= 2'(k);
      end
    end
  end

  // choose the next free buffer and register the fill port's ready
  always_comb begin
    for (int k = 0; k < BUFFERS; k++) begin
      free_now[k]  = (state_q[k] == FREE);
      waiting[k]   = (state_q[k] == WAITING);
      verified[k]  = (state_q[k] == VERIFIED);
    end
    free_next = (free_now & ~land) | release_buffer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_q   <= '0;
      fill_ready_q <= 1'b0;
    end else begin
      allocate_q <= '0;
      for (int k = BUFFERS - 1; k >= 0; k--) begin
        if (free_next[k])
          allocate_q <= BUFFERS'(1) << k;
      end
      fill_ready_q <= |free_next;
    end
  end

  assign fill_ready = fill_ready_q;

  // issue the lowest waiting buffer's verify
  always_comb begin
    verify_pick = '0;
    for (int k = BUFFERS - 1; k >= 0; k--) begin
      if (waiting[k])
        verify_pick = 2'(k);
    end
  end

  assign verify_request  = |waiting;
  assign verify_buffer   = verify_pick;
  assign verify_address  = dram_base + {8'b0, leaf_q[verify_pick], tag_q[verify_pick][5:3]};
  assign verify_parent   = {major_q[verify_pick], minor_q[verify_pick]};
  assign verify_counters = {node_q[verify_pick][255:224], node_q[verify_pick][127:96],
                            node_q[verify_pick][479:384], node_q[verify_pick][351:256],
                            node_q[verify_pick][223:128], node_q[verify_pick][95:0]};

  // compare the result with the fetched node's MAC
  assign buffer_mac  = {node_q[result_buffer][511:480], node_q[result_buffer][383:352]};
  assign result_take = result_valid && (state_q[result_buffer] == VERIFYING);
  assign result_fail = result_take && (result_mac != buffer_mac);

  always_ff @(posedge clk) begin
    if (result_take)
      pass_q[result_buffer] <= !result_fail;
  end

  // delay the error pulse to the sequencer's timing, so the two never meet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q         <= 1'b0;
      integrity_error <= 1'b0;
    end else begin
      error_q         <= result_fail;
      integrity_error <= error_q;
    end
  end

  // stream an error fill first, else the lowest verified buffer
  always_comb begin
    stream_pick = '0;
    for (int k = BUFFERS - 1; k >= 0; k--) begin
      if (verified[k])
        stream_pick = 2'(k);
    end
  end

  assign stream_start_error  = !stream_active_q && error_request;
  assign stream_start_buffer = !stream_active_q && !error_request && (|verified);
  assign error_ack           = stream_start_error;

  always_comb begin
    release_buffer = '0;
    if (landed_q && !claim_hit)
      release_buffer[landed_buffer_q] = 1'b1;
    if (stream_active_q && !stream_is_error_q && beat_q == 3'd7)
      release_buffer[stream_buffer_q] = 1'b1;
  end

  // buffer states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < BUFFERS; k++)
        state_q[k] <= FREE;
    end else begin
      for (int k = 0; k < BUFFERS; k++) begin
        if (land[k])
          state_q[k] <= LANDED;
        else if (release_buffer[k])
          state_q[k] <= FREE;
        else if (landed_q && landed_buffer_q == 2'(k))
          state_q[k] <= WAITING;
        else if (verify_grant && verify_pick == 2'(k))
          state_q[k] <= GRANTED;
        else if (verify_sent && verify_sent_buffer == 2'(k))
          state_q[k] <= VERIFYING;
        else if (result_take && result_buffer == 2'(k))
          state_q[k] <= VERIFIED;
        else if (stream_start_buffer && stream_pick == 2'(k))
          state_q[k] <= STREAMING;
      end
    end
  end

  // FILL bus, eight beats in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active_q <= 1'b0;
      beat_q          <= '0;
      fill_valid      <= '0;
    end else begin
      fill_valid <= '0;
      if (stream_start_error || stream_start_buffer) begin
        stream_active_q <= 1'b1;
        beat_q          <= '0;
      end else if (stream_active_q) begin
        fill_valid[stream_bank_q] <= 1'b1;
        beat_q                    <= beat_q + 3'd1;
        if (beat_q == 3'd7)
          stream_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start_error) begin
      stream_is_error_q <= 1'b1;
      stream_bank_q     <= error_bank;
      stream_entry_q    <= error_entry;
      stream_pass_q     <= 1'b0;
    end else if (stream_start_buffer) begin
      stream_is_error_q <= 1'b0;
      stream_buffer_q   <= stream_pick;
      stream_bank_q     <= tag_q[stream_pick][5:3];
      stream_entry_q    <= tag_q[stream_pick][2:0];
      stream_pass_q     <= pass_q[stream_pick];
    end
  end

  always_ff @(posedge clk) begin
    if (stream_active_q)
      fill_data <= {!stream_pass_q && (beat_q == 3'd7), stream_entry_q, beat_q,
                    stream_is_error_q ? 64'b0 : node_q[stream_buffer_q][64*beat_q +: 64]};
  end

  assign idle = !fetches_outstanding && (&free_now) && !stream_active_q;

endmodule
