// NODE bus assembly buffer

module icc_assembly_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // NODE bus, registered in the channel
  input  logic         node_valid,
  input  logic [66:0]  node_data,

  output logic         node_done,
  output logic [447:0] counters
);

  logic [63:0] beat_data [8];
  logic [7:0]  beat_clk;

  // one gated register per beat, MAC halves left out
  for (genvar b = 0; b < 8; b++) begin : g_beat
    icc_clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (node_valid && (node_data[66:64] == 3'(b))),
      .scan_en   (scan_en),
      .gated_clk (beat_clk[b])
    );

    if (b == 5 || b == 7) begin : g_half
      logic [31:0] stored;

      always_ff @(posedge beat_clk[b]) begin
        stored <= node_data[31:0];
      end

      assign beat_data[b] = {32'b0, stored};
    end else begin : g_full
      logic [63:0] stored;

      always_ff @(posedge beat_clk[b]) begin
        stored <= node_data[63:0];
      end

      assign beat_data[b] = stored;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_done <= 1'b0;
    end else begin
      node_done <= node_valid && (node_data[66:64] == 3'd7);
    end
  end

  // rearrange the node into its counters
  assign counters = {beat_data[3][63:32], beat_data[1][63:32],
                     beat_data[7][31:0], beat_data[6],
                     beat_data[5][31:0], beat_data[4],
                     beat_data[3][31:0], beat_data[2],
                     beat_data[1][31:0], beat_data[0]};

endmodule
