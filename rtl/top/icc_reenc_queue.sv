// Re-encryption request queue

module icc_reenc_queue (
  input  logic         clk,
  input  logic         rst_n,

  // re-encryption port
  output logic         reenc_req_valid,
  input  logic         reenc_req_ready,
  output logic [99:0]  reenc_req_data,

  // walk tracker
  input  logic         start,
  input  logic [23:0]  page_index,
  input  logic [5:0]   key_id,
  input  logic [447:0] old_counters,
  output logic         done,

  output logic         idle
);

  logic       valid_q;
  logic       active_q;
  logic [2:0] transfer_q;
  logic       taken;
  logic [2:0] next_transfer;
  logic [99:0] transfer_data;

  assign taken         = reenc_req_valid && reenc_req_ready;
  assign next_transfer = start ? 3'd0 : transfer_q + 3'd1;

  // select the header or a group of sixteen minors
  always_comb begin
    case (next_transfer)
      3'd1:    transfer_data = {3'd1, 1'b0, old_counters[95:0]};
      3'd2:    transfer_data = {3'd2, 1'b0, old_counters[191:96]};
      3'd3:    transfer_data = {3'd3, 1'b0, old_counters[287:192]};
      3'd4:    transfer_data = {3'd4, 1'b0, old_counters[383:288]};
      default: transfer_data = {3'd0, page_index, key_id, 3'b000, old_counters[447:384]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= 1'b0;
      active_q   <= 1'b0;
      transfer_q <= '0;
      done       <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        valid_q    <= 1'b1;
        active_q   <= 1'b1;
        transfer_q <= 3'd0;
      end else if (taken) begin
        if (transfer_q == 3'd4) begin
          valid_q  <= 1'b0;
          active_q <= 1'b0;
          done     <= 1'b1;
        end else begin
          transfer_q <= next_transfer;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start || (taken && transfer_q != 3'd4))
      reenc_req_data <= transfer_data;
  end

  assign reenc_req_valid = valid_q & rst_n;
  assign idle            = !active_q;

endmodule
