// Counter update unit

module icc_bank_update (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [511:0] sram_node,
  input  logic [1:0]   source,
  input  logic         update_valid,
  input  logic         update_write,
  input  logic [5:0]   update_slot,
  input  logic [20:0]  update_node,
  input  logic [1:0]   update_way,
  input  logic         evict_valid,
  input  logic         drain_done,
  input  logic         reenc_done,
  output logic [511:0] node,
  output logic [63:0]  response_major,
  output logic [5:0]   response_minor,
  output logic         overflow,
  output logic         overflow_busy,
  output logic         line_valid,
  output logic [20:0]  line_leaf,
  output logic [1:0]   line_way,
  output logic         writeback_valid,
  output logic [20:0]  writeback_leaf,
  output logic [1:0]   writeback_way,
  output logic [511:0] writeback_data,
  output logic [447:0] overflow_counters
);

  localparam logic [1:0] SOURCE_LINE      = 2'd1;
  localparam logic [1:0] SOURCE_WRITEBACK = 2'd2;

  logic [511:0] line_data;
  logic [511:0] merged;
  logic [5:0]   minor [64];
  logic [5:0]   current_minor;
  logic [5:0]   next_minor;
  logic [63:0]  major;
  logic [63:0]  next_major;
  logic         wraps;
  logic         merge;
  logic         displace;
  logic         line_clk;
  logic         writeback_clk;
  logic         overflow_clk;

  // take the newest copy of the node
  always_comb begin
    if (source == SOURCE_LINE) begin
      node = line_data;
    end else if (source == SOURCE_WRITEBACK) begin
      node = writeback_data;
    end else begin
      node = sram_node;
    end
  end

  // select the counters
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      minor[i] = node[128 * (i / 16) + 6 * (i % 16) +: 6];
    end
  end

  assign major         = {node[255:224], node[127:96]};
  assign current_minor = minor[update_slot];
  assign next_minor    = current_minor + 6'd1;
  assign wraps         = update_write & (current_minor == 6'd63);
  assign next_major    = wraps ? major + 64'd1 : major;

  assign response_major = next_major;
  assign response_minor = update_write ? next_minor : current_minor;

  // merge the increment, clearing every minor on overflow
  always_comb begin
    merged = node;
    for (int i = 0; i < 64; i++) begin
      if (wraps) begin
        merged[128 * (i / 16) + 6 * (i % 16) +: 6] = 6'd0;
      end else if (update_slot == 6'(i)) begin
        merged[128 * (i / 16) + 6 * (i % 16) +: 6] = next_minor;
      end
    end
    merged[127:96]  = next_major[31:0];
    merged[255:224] = next_major[63:32];
  end

  assign merge    = update_valid & update_write;
  assign displace = merge & line_valid & (line_leaf != update_node);
  assign overflow = update_valid & wraps;

  // line register
  icc_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (merge),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data <= merged;
    line_leaf <= update_node;
    line_way  <= update_way;
  end

  // write-back register
  icc_clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (displace),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_data <= line_data;
    writeback_leaf <= line_leaf;
    writeback_way  <= line_way;
  end

  // an eviction takes the node out of the line or write-back register
  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid      <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      if (merge) begin
        line_valid <= 1'b1;
      end else if (evict_valid && source == SOURCE_LINE) begin
        line_valid <= 1'b0;
      end
      if (displace) begin
        writeback_valid <= 1'b1;
      end else if (drain_done || (evict_valid && source == SOURCE_WRITEBACK)) begin
        writeback_valid <= 1'b0;
      end
    end
  end

  // overflow buffer with the old major and minors
  icc_clock_gate u_overflow_gate (
    .clk       (clk),
    .enable    (overflow),
    .scan_en   (scan_en),
    .gated_clk (overflow_clk)
  );

  always_ff @(posedge overflow_clk) begin
    overflow_counters <= {major, node[479:384], node[351:256], node[223:128], node[95:0]};
  end

  // busy from the overflow until the re-encryption is done
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_busy <= 1'b0;
    end else if (overflow) begin
      overflow_busy <= 1'b1;
    end else if (reenc_done) begin
      overflow_busy <= 1'b0;
    end
  end

endmodule
