// Fill and evict entry

module icc_bank_entry (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         allocate,
  input  logic [20:0]  allocate_leaf,
  input  logic [1:0]   allocate_way,
  input  logic         append,
  input  logic [25:0]  append_waiter,
  input  logic         replay_pop,
  input  logic         install_issue,
  input  logic         fill_beat,
  input  logic         fill_last,
  input  logic         fill_error,
  input  logic [63:0]  fill_beat_data,
  input  logic         evict_load,
  input  logic [511:0] evict_data,
  input  logic         stream_shift,
  output logic [1:0]   state,
  output logic         error,
  output logic [20:0]  leaf,
  output logic [1:0]   way,
  output logic         list_full,
  output logic         list_empty,
  output logic [25:0]  list_head,
  output logic [511:0] buffer
);

  localparam logic [1:0] FREE   = 2'd0;
  localparam logic [1:0] WAIT   = 2'd1;
  localparam logic [1:0] READY  = 2'd2;
  localparam logic [1:0] REPLAY = 2'd3;

  logic [25:0] waiter [4];
  logic [1:0]  list_first;
  logic [2:0]  list_count;
  logic [1:0]  list_tail;
  logic        buffer_enable;
  logic        buffer_clk;

  assign list_full  = list_count[2];
  assign list_empty = (list_count == 3'd0);
  assign list_head  = waiter[list_first];
  assign list_tail  = list_first + list_count[1:0];

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= FREE;
    end else begin
      case (state)
        FREE: begin
          if (allocate) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (fill_beat && fill_last) begin
            state <= READY;
          end
        end
        READY: begin
          if (install_issue) begin
            state <= REPLAY;
          end
        end
        default: begin
          if (list_empty && !append) begin
            state <= FREE;
          end
        end
      endcase
    end
  end

  // node identity and fill result
  always_ff @(posedge clk) begin
    if (allocate) begin
      leaf <= allocate_leaf;
      way  <= allocate_way;
    end
    if (state == WAIT && fill_beat && fill_last) begin
      error <= fill_error;
    end
  end

  // waiting list pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      list_first <= 2'd0;
      list_count <= 3'd0;
    end else begin
      if (replay_pop) begin
        list_first <= list_first + 2'd1;
      end
      if (append && !replay_pop) begin
        list_count <= list_count + 3'd1;
      end else if (replay_pop && !append) begin
        list_count <= list_count - 3'd1;
      end
    end
  end

  // waiting list storage
  always_ff @(posedge clk) begin
    if (append) begin
      waiter[list_tail] <= append_waiter;
    end
  end

  // node buffer, loaded whole from an eviction or shifted by one beat
  assign buffer_enable = evict_load | fill_beat | stream_shift;

  icc_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (buffer_enable),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (evict_load) begin
      buffer <= evict_data;
    end else begin
      buffer <= {fill_beat_data, buffer[511:64]};
    end
  end

endmodule
