// MAC link end

module icc_mac_end (
  input  logic         clk,
  input  logic         rst_n,

  // MAC request port
  output logic         mac_req_valid,
  input  logic         mac_req_ready,
  output logic [559:0] mac_req_data,

  // MAC result port
  input  logic         mac_rsp_valid,
  output logic         mac_rsp_ready,
  input  logic [71:0]  mac_rsp_data,

  // walk tracker
  input  logic         issue,
  input  logic         sign,
  input  logic [31:0]  address,
  input  logic [69:0]  parent_counter,
  input  logic [447:0] counters,
  input  logic [63:0]  expected_mac,
  output logic         done,
  output logic         pass,

  output logic         idle
);

  logic        request_valid_q;
  logic [7:0]  tag_q;
  logic [7:0]  outstanding_tag_q;
  logic        outstanding_q;
  logic        result_ready_q;
  logic        result_valid_q;
  logic [71:0] result_q;
  logic        result_match;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q   <= 1'b0;
      tag_q             <= '0;
      outstanding_q     <= 1'b0;
      outstanding_tag_q <= '0;
    end else begin
      if (issue) begin
        request_valid_q   <= 1'b1;
        tag_q             <= tag_q + 8'd1;
        outstanding_q     <= 1'b1;
        outstanding_tag_q <= tag_q;
      end else begin
        if (mac_req_valid && mac_req_ready)
          request_valid_q <= 1'b0;
        if (result_match)
          outstanding_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      mac_req_data <= {1'b0, sign, tag_q, address, parent_counter, counters};
  end

  assign mac_req_valid = request_valid_q & rst_n;

  // take every result, keep only the outstanding one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_ready_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      result_ready_q <= 1'b1;
      result_valid_q <= mac_rsp_valid && mac_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (mac_rsp_valid && mac_rsp_ready)
      result_q <= mac_rsp_data;
  end

  assign mac_rsp_ready = result_ready_q & rst_n;
  assign result_match  = result_valid_q && outstanding_q && (result_q[71:64] == outstanding_tag_q);

  // compare with the fetched node
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= result_match;
    end
  end

  always_ff @(posedge clk) begin
    if (result_match)
      pass <= (result_q[63:0] == expected_mac);
  end

  assign idle = !request_valid_q && !outstanding_q;

endmodule
