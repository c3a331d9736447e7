// NODE bus streamer

module icc_bank_node #(
  parameter int FILL_ENTRIES = 4
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       send_entry,
  input  logic                       send_overflow,
  input  logic [2:0]                 send_number,
  input  logic [64*FILL_ENTRIES-1:0] entry_beats,
  input  logic [447:0]               overflow_counters,
  output logic [FILL_ENTRIES-1:0]    entry_shift,
  output logic                       node_valid_q,
  output logic [66:0]                node_data_q
);

  logic         active;
  logic         from_overflow;
  logic [2:0]   number;
  logic [2:0]   beat;
  logic [511:0] overflow_node;
  logic [63:0]  beat_data;

  // lay the old counters out as a node with a zero MAC
  always_comb begin
    overflow_node = '0;
    for (int q = 0; q < 4; q++) begin
      overflow_node[128 * q +: 96] = overflow_counters[96 * q +: 96];
    end
    overflow_node[127:96]  = overflow_counters[415:384];
    overflow_node[255:224] = overflow_counters[447:416];
  end

  // pick the beat
  always_comb begin
    beat_data = overflow_node[64 * beat +: 64];
    if (!from_overflow) begin
      beat_data = '0;
      for (int e = 0; e < FILL_ENTRIES; e++) begin
        if (number == 3'(e)) begin
          beat_data = entry_beats[64 * e +: 64];
        end
      end
    end
  end

  // the entry buffer shifts down one beat each cycle
  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      entry_shift[e] = active & ~from_overflow & (number == 3'(e));
    end
  end

  // eight beats for each command
  always_ff @(posedge clk) begin
    if (reset) begin
      active       <= 1'b0;
      node_valid_q <= 1'b0;
    end else begin
      node_valid_q <= active;
      if (send_entry || send_overflow) begin
        active <= 1'b1;
      end else if (beat == 3'd7) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_entry || send_overflow) begin
      from_overflow <= send_overflow;
      number        <= send_number;
      beat          <= 3'd0;
    end else if (active) begin
      beat <= beat + 3'd1;
    end
    node_data_q <= active ? {beat, beat_data} : 67'd0;
  end

endmodule
