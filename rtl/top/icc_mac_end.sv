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

  // sequencer
  output logic         sequencer_slot,
  input  logic         issue,
  input  logic         sign,
  input  logic [31:0]  address,
  input  logic [69:0]  parent_counter,
  input  logic [447:0] counters,
  input  logic [63:0]  expected_mac,
  output logic         done,
  output logic         pass,

  // leaf path
  input  logic         verify_request,
  input  logic [1:0]   verify_buffer,
  input  logic [31:0]  verify_address,
  input  logic [69:0]  verify_parent,
  input  logic [447:0] verify_counters,
  output logic         verify_grant,
  output logic         verify_sent,
  output logic [1:0]   verify_sent_buffer,
  output logic         leaf_result,
  output logic [1:0]   leaf_result_buffer,
  output logic [63:0]  leaf_result_mac,

  output logic         idle
);

  logic        request_valid_q;
  logic [6:0]  tag_q;
  logic [6:0]  outstanding_tag_q;
  logic        outstanding_q;
  logic        result_ready_q;
  logic        result_valid_q;
  logic [71:0] result_q;
  logic        result_match;
  logic        request_sent;

  // the request register takes one request while it is empty, leaf verifies first. A
  // request is outstanding from its transfer, so a result for one still in the
  // register is discarded.
  assign verify_grant       = !request_valid_q && verify_request;
  assign sequencer_slot     = !request_valid_q && !verify_request;
  assign request_sent       = mac_req_valid && mac_req_ready;
  assign verify_sent        = request_sent && mac_req_data[557];
  assign verify_sent_buffer = mac_req_data[551:550];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q   <= 1'b0;
      tag_q             <= '0;
      outstanding_q     <= 1'b0;
      outstanding_tag_q <= '0;
    end else begin
      if (verify_grant || issue)
        request_valid_q <= 1'b1;
      else if (request_sent)
        request_valid_q <= 1'b0;
      if (issue)
        tag_q <= tag_q + 7'd1;
      if (request_sent && !mac_req_data[557]) begin
        outstanding_q     <= 1'b1;
        outstanding_tag_q <= mac_req_data[556:550];
      end else if (result_match) begin
        outstanding_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (verify_grant)
      mac_req_data <= {2'b00, 1'b1, 5'b0, verify_buffer, verify_address, verify_parent, verify_counters};
    else if (issue)
      mac_req_data <= {1'b0, sign, 1'b0, tag_q, address, parent_counter, counters};
  end

  assign mac_req_valid = request_valid_q & rst_n;

  // take every result, keep those that match an outstanding request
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
  assign result_match  = result_valid_q && outstanding_q && (result_q[71:64] == {1'b0, outstanding_tag_q});

  assign leaf_result        = result_valid_q && (result_q[71:66] == 6'b100000);
  assign leaf_result_buffer = result_q[65:64];
  assign leaf_result_mac    = result_q[63:0];

  // compare the sequencer's result with the fetched node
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
