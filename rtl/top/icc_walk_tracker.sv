// Walk tracker

module icc_walk_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // jobs from the response return
  input  logic         job_push,
  input  logic [38:0]  job_data,
  output logic [3:0]   job_count,

  // configuration
  input  logic [31:0]  dram_base,
  input  logic         root_clear,
  output logic         root_valid,
  output logic [63:0]  root_major,

  // walk commands
  output logic         command_request,
  output logic [1:0]   command_code,
  output logic [2:0]   command_entry,
  output logic [2:0]   command_bank,
  input  logic         command_ack,

  // assembly buffer
  input  logic         node_done,
  input  logic [447:0] assembly,

  // DRAM end
  input  logic         fetch_free,
  output logic         fetch_issue,
  output logic         fetch_leaf,
  output logic [5:0]   fetch_entry,
  output logic [31:0]  node_address,
  input  logic         fetch_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] landing,
  /* verilator lint_on UNUSEDSIGNAL */

  // leaf path
  output logic         record_write,
  output logic [20:0]  record_leaf,
  output logic [5:0]   record_minor,
  output logic [63:0]  slot_major,
  output logic         parent_end,
  input  logic         record_ready,
  input  logic         fetches_outstanding,
  output logic         error_request,
  input  logic         error_ack,

  // MAC end
  input  logic         mac_slot,
  output logic         mac_issue,
  output logic         mac_sign,
  output logic [69:0]  mac_parent,
  output logic [447:0] mac_counters,
  input  logic         mac_done,
  input  logic         mac_pass,

  // re-encryption queue
  output logic         reenc_start,
  output logic [23:0]  reenc_page,
  output logic [5:0]   reenc_key,
  input  logic         reenc_done,

  output logic         integrity_error,
  output logic         idle
);

  localparam logic [2:0] JOB_MISS  = 3'd0;
  localparam logic [2:0] JOB_EVICT = 3'd1;
  localparam logic [2:0] JOB_REENC = 3'd2;

  localparam logic [1:0] SEND_ENTRY    = 2'd0;
  localparam logic [1:0] SEND_OVERFLOW = 2'd1;
  localparam logic [1:0] REENC_DONE    = 2'd2;

  typedef enum logic [4:0] {
    IDLE,
    DISPATCH,
    COMMAND,
    COLLECT,
    REENC,
    UP,
    DOWN,
    FETCH,
    FETCH_WAIT,
    VERIFY,
    VERIFY_WAIT,
    PARENT_READ,
    INCREMENT,
    REMAC_NEXT,
    SIGN,
    SIGN_WAIT,
    FAIL,
    ERROR_FILL,
    DONE
  } walk_state_t;

  walk_state_t state_q;

  // job register
  logic [2:0]  job_bank_q;
  logic [2:0]  job_kind_q;
  logic [2:0]  job_entry_q;
  logic [23:0] job_leaf_q;
  logic [5:0]  job_key_q;
  logic        job_pop;
  logic [38:0] job_head;
  logic        job_not_empty;

  // walk position
  logic [2:0]  level_q;
  logic [1:0]  node_level_q;
  logic [23:0] node_index_q;
  logic        remac_q;
  logic [6:0]  child_q;
  logic        armed_q;

  // ancestor slots and root, entry 3 is the root
  logic [3:0][447:0] node_counters;
  logic [3:0]   node_clk;
  logic [3:0]   node_write;
  logic [447:0] write_bus;
  logic [2:0]   slot_valid_q;
  logic [2:0]   slot_dirty_q;
  logic [17:0]  slot_index_q [3];
  logic [2:0]   slot_match;
  logic [1:0]   level_slot;
  logic [3:0]   path_found;
  logic [3:0]   write_back_needed;
  logic [17:0]  level_index;
  logic [2:0]   slot_valid_clear;

  // update datapath
  logic [447:0] landing_counters;
  logic [447:0] parent_counters;
  logic [5:0]   minor_select;
  logic [5:0]   parent_minor;
  logic [63:0]  parent_major;
  logic [63:0]  major_next;
  logic [5:0]   parent_minor_q;
  logic [63:0]  parent_major_q;
  logic [63:0]  major_next_q;
  logic [447:0] increment_counters;
  logic         minor_full;
  logic [23:0]  address_index;
  logic [24:0]  node_line;

  logic         leaf_fetch;
  logic         install;
  logic         apply_increment;
  logic         apply_overflow;
  logic [1:0]   slot_number;

  // job FIFO
  icc_fifo #(
    .WIDTH        (39),
    .POINTER_BITS (3)
  ) u_job_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .store     (job_push),
    .push      (job_push),
    .push_data (job_data),
    .pop       (job_pop),
    .head      (job_head),
    .not_empty (job_not_empty),
    .count     (job_count)
  );

  assign job_pop = (state_q == IDLE) && job_not_empty;

  always_ff @(posedge clk) begin
    if (job_pop) begin
      {job_bank_q, job_kind_q, job_entry_q, job_leaf_q, job_key_q} <= job_head;
    end
  end

  // find the slots on the job's path
  assign slot_match[0] = slot_valid_q[0] && (slot_index_q[0] == job_leaf_q[23:6]);
  assign slot_match[1] = slot_valid_q[1] && (slot_index_q[1][11:0] == job_leaf_q[23:12]);
  assign slot_match[2] = slot_valid_q[2] && (slot_index_q[2][5:0] == job_leaf_q[23:18]);

  // look at the slot of the walk level, entry 3 standing for the root
  assign level_slot        = level_q[1:0] - 2'd1;
  assign path_found        = {1'b1, slot_match};
  assign write_back_needed = {1'b0, slot_valid_q & slot_dirty_q};

  always_comb begin
    case (level_slot)
      2'd0:    level_index = slot_index_q[0];
      2'd1:    level_index = slot_index_q[1];
      2'd2:    level_index = slot_index_q[2];
      default: level_index = '0;
    endcase
  end

  // read the parent of the current node
  assign landing_counters = {landing[255:224], landing[127:96],
                             landing[479:384], landing[351:256],
                             landing[223:128], landing[95:0]};
  assign parent_counters  = node_counters[node_level_q];
  assign minor_select     = remac_q ? child_q[5:0] : node_index_q[5:0];
  assign parent_major     = parent_counters[447:384];
  assign major_next       = parent_major_q + 64'd1;
  assign minor_full       = (parent_minor_q == 6'd63);

  // register the parent's fields so the update and MAC paths start at flops. The next major trails
  // the parent by two cycles and is read only at an overflow, long after the parent settled.
  always_ff @(posedge clk) begin
    parent_minor_q <= parent_minor;
    parent_major_q <= parent_major;
    major_next_q   <= major_next;
  end

  // select the minor by comparison, which synthesis reads as plain muxes
  always_comb begin
    parent_minor = '0;
    for (int i = 0; i < 64; i++) begin
      if (minor_select == 6'(i))
        parent_minor = parent_counters[6*i +: 6];
    end
  end

  always_comb begin
    increment_counters = parent_counters;
    for (int i = 0; i < 64; i++) begin
      if (node_index_q[5:0] == 6'(i))
        increment_counters[6*i +: 6] = parent_minor_q + 6'd1;
    end
  end

  // address of the current node or of the sibling being re-MACed
  assign address_index = remac_q ? {node_index_q[23:6], child_q[5:0]} : node_index_q;

  always_comb begin
    case (node_level_q)
      2'd0:    node_line = {1'b0, address_index};
      2'd1:    node_line = 25'h100_0000 | {7'b0, address_index[17:0]};
      2'd2:    node_line = 25'h104_0000 | {13'b0, address_index[11:0]};
      default: node_line = 25'h104_1000 | {19'b0, address_index[5:0]};
    endcase
  end

  // register the address, so every issue state waits one cycle for it. A miss whose
  // parent is in slot 1 takes its leaf's address from the job register at once.
  always_ff @(posedge clk) begin
    if (state_q == DISPATCH)
      node_address <= dram_base + {8'b0, job_leaf_q};
    else
      node_address <= dram_base + {7'b0, node_line};
  end

  // MAC request fields, the parent counter registered during the first cycle of an issue state
  assign mac_sign = (state_q == SIGN);

  always_ff @(posedge clk) begin
    mac_parent <= (remac_q && mac_sign) ? {major_next_q, 6'd0} : {parent_major, parent_minor};
  end

  always_comb begin
    if (!mac_sign || remac_q)
      mac_counters = landing_counters;
    else if (node_level_q == 2'd0)
      mac_counters = assembly;
    else
      mac_counters = node_counters[node_level_q - 2'd1];
  end

  // slot and root writes
  assign install         = (state_q == VERIFY_WAIT) && mac_done && mac_pass && !remac_q && (node_level_q != 2'd0);
  assign apply_increment = (state_q == INCREMENT) && !minor_full;
  assign apply_overflow  = (state_q == REMAC_NEXT) && child_q[6];
  assign slot_number     = node_level_q - 2'd1;

  always_comb begin
    if (install)
      write_bus = landing_counters;
    else if (root_clear)
      write_bus = '0;
    else if (apply_overflow)
      write_bus = {major_next_q, 384'b0};
    else
      write_bus = increment_counters;
  end

  always_comb begin
    node_write = '0;
    if (install)
      node_write[slot_number] = 1'b1;
    if (apply_increment || apply_overflow)
      node_write[node_level_q] = 1'b1;
    if (root_clear)
      node_write[3] = 1'b1;
  end

  for (genvar n = 0; n < 4; n++) begin : g_node
    icc_clock_gate u_node_gate (
      .clk       (clk),
      .enable    (node_write[n]),
      .scan_en   (scan_en),
      .gated_clk (node_clk[n])
    );

    logic [447:0] stored;

    always_ff @(posedge node_clk[n]) begin
      stored <= write_bus;
    end

    assign node_counters[n] = stored;
  end

  assign root_major = node_counters[3][447:384];

  // end the leaf path's current parent register when slot 1 changes
  assign parent_end = (install && slot_number == 2'd0) || (apply_overflow && node_level_q == 2'd0)
                   || slot_valid_clear[0];

  // slot state
  always_comb begin
    slot_valid_clear = '0;
    if (state_q == UP && !path_found[level_slot] && !write_back_needed[level_slot])
      slot_valid_clear[level_slot] = 1'b1;
    if (state_q == SIGN_WAIT && mac_done && !remac_q && node_level_q != 2'd0)
      slot_valid_clear[slot_number] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      slot_dirty_q <= '0;
      root_valid   <= 1'b0;
    end else begin
      slot_valid_q <= slot_valid_q & ~slot_valid_clear;
      if (install) begin
        slot_valid_q[slot_number] <= 1'b1;
        slot_dirty_q[slot_number] <= 1'b0;
      end
      if ((apply_increment || apply_overflow) && node_level_q != 2'd3)
        slot_dirty_q[node_level_q] <= 1'b1;
      if (root_clear)
        root_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (install)
      slot_index_q[slot_number] <= node_index_q[17:0];
  end

  // job sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      level_q         <= '0;
      node_level_q    <= '0;
      node_index_q    <= '0;
      remac_q         <= 1'b0;
      child_q         <= '0;
      armed_q         <= 1'b0;
      command_code    <= SEND_ENTRY;
      integrity_error <= 1'b0;
    end else begin
      integrity_error <= 1'b0;
      case (state_q)
        IDLE: begin
          if (job_pop)
            state_q <= DISPATCH;
        end

        DISPATCH: begin
          remac_q  <= 1'b0;
          case (job_kind_q)
            JOB_MISS: begin
              if (slot_match[0]) begin
                node_level_q <= 2'd0;
                node_index_q <= job_leaf_q;
                armed_q      <= 1'b1;
                state_q      <= FETCH;
              end else begin
                level_q <= 3'd1;
                state_q <= UP;
              end
            end
            JOB_EVICT: begin
              command_code <= SEND_ENTRY;
              state_q      <= COMMAND;
            end
            JOB_REENC: begin
              command_code <= SEND_OVERFLOW;
              state_q      <= COMMAND;
            end
            default: begin
              state_q <= DONE;
            end
          endcase
        end

        COMMAND: begin
          if (command_ack)
            state_q <= (command_code == REENC_DONE) ? DONE : COLLECT;
        end

        COLLECT: begin
          if (node_done) begin
            if (job_kind_q == JOB_REENC) begin
              state_q <= REENC;
            end else begin
              level_q <= 3'd1;
              state_q <= UP;
            end
          end
        end

        REENC: begin
          if (reenc_done) begin
            command_code <= REENC_DONE;
            state_q      <= COMMAND;
          end
        end

        // write back dirty slots below the lowest slot on the path
        UP: begin
          if (path_found[level_slot]) begin
            level_q <= level_q - 3'd1;
            state_q <= DOWN;
          end else if (write_back_needed[level_slot]) begin
            node_level_q <= level_q[1:0];
            node_index_q <= {6'b0, level_index};
            state_q      <= PARENT_READ;
          end else begin
            level_q <= level_q + 3'd1;
          end
        end

        // fetch the missing ancestors, then the leaf
        DOWN: begin
          node_level_q <= level_q[1:0];
          case (level_q[1:0])
            2'd0:    node_index_q <= job_leaf_q;
            2'd1:    node_index_q <= {6'b0, job_leaf_q[23:6]};
            2'd2:    node_index_q <= {12'b0, job_leaf_q[23:12]};
            default: node_index_q <= {18'b0, job_leaf_q[23:18]};
          endcase
          if (level_q == 3'd0 && job_kind_q == JOB_EVICT)
            state_q <= PARENT_READ;
          else
            state_q <= FETCH;
        end

        // a leaf fetch of a miss ends the job, the leaf path takes over
        FETCH: begin
          if (!armed_q) begin
            armed_q <= 1'b1;
          end else if (fetch_issue) begin
            armed_q <= 1'b0;
            state_q <= leaf_fetch ? IDLE : FETCH_WAIT;
          end
        end

        FETCH_WAIT: begin
          if (fetch_done)
            state_q <= VERIFY;
        end

        VERIFY: begin
          if (!armed_q) begin
            armed_q <= 1'b1;
          end else if (mac_issue) begin
            armed_q <= 1'b0;
            state_q <= VERIFY_WAIT;
          end
        end

        VERIFY_WAIT: begin
          if (mac_done) begin
            integrity_error <= !mac_pass;
            // skip a child that fails and go on, so the siblings stay consistent with the new counter
            if (remac_q) begin
              if (mac_pass) begin
                state_q <= SIGN;
              end else begin
                child_q <= child_q + 7'd1;
                state_q <= REMAC_NEXT;
              end
            end else if (mac_pass) begin
              level_q <= level_q - 3'd1;
              state_q <= DOWN;
            end else begin
              state_q <= FAIL;
            end
          end
        end

        // increment the node's minor in its parent
        PARENT_READ: begin
          state_q <= INCREMENT;
        end

        // a re-MAC of leaves waits until no leaf fetch is outstanding
        INCREMENT: begin
          if (minor_full && node_level_q == 2'd0 && fetches_outstanding) begin
            state_q <= INCREMENT;
          end else if (minor_full) begin
            remac_q <= 1'b1;
            child_q <= '0;
            state_q <= REMAC_NEXT;
          end else begin
            state_q <= SIGN;
          end
        end

        // re-MAC the other children before a minor overflow
        REMAC_NEXT: begin
          if (child_q[6]) begin
            remac_q <= 1'b0;
            state_q <= SIGN;
          end else if (child_q[5:0] == node_index_q[5:0]) begin
            child_q <= child_q + 7'd1;
          end else begin
            state_q <= FETCH;
          end
        end

        SIGN: begin
          if (!armed_q) begin
            armed_q <= 1'b1;
          end else if (mac_issue) begin
            armed_q <= 1'b0;
            state_q <= SIGN_WAIT;
          end
        end

        SIGN_WAIT: begin
          if (mac_done) begin
            if (remac_q) begin
              child_q <= child_q + 7'd1;
              state_q <= REMAC_NEXT;
            end else if (node_level_q == 2'd0) begin
              state_q <= DONE;
            end else begin
              level_q <= {1'b0, node_level_q} + 3'd1;
              state_q <= UP;
            end
          end
        end

        FAIL: begin
          state_q <= (job_kind_q == JOB_MISS) ? ERROR_FILL : DONE;
        end

        ERROR_FILL: begin
          if (error_ack)
            state_q <= DONE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // requests to the link ends
  assign leaf_fetch    = (node_level_q == 2'd0) && !remac_q;
  assign fetch_issue   = (state_q == FETCH) && armed_q && fetch_free && (record_ready || !leaf_fetch);
  assign fetch_leaf    = leaf_fetch;
  assign fetch_entry   = {job_bank_q, job_entry_q};
  assign mac_issue     = ((state_q == VERIFY) || (state_q == SIGN)) && armed_q && mac_slot;
  assign record_write  = fetch_issue && leaf_fetch;
  assign record_leaf   = node_index_q[23:3];
  assign record_minor  = parent_minor;
  assign slot_major    = parent_major;
  assign error_request = (state_q == ERROR_FILL);
  assign reenc_start     = (state_q == COLLECT) && node_done && (job_kind_q == JOB_REENC);
  assign reenc_page      = job_leaf_q;
  assign reenc_key       = job_key_q;
  assign command_request = (state_q == COMMAND);
  assign command_entry   = job_entry_q;
  assign command_bank    = job_bank_q;

  assign idle = (state_q == IDLE) && !job_not_empty;

endmodule
