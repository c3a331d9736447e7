// DRAM link end

module icc_dram_end (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // node fetch port
  output logic         dram_req_valid,
  input  logic         dram_req_ready,
  output logic [39:0]  dram_req_data,

  // fill port
  input  logic         dram_fill_valid,
  output logic         dram_fill_ready,
  input  logic [519:0] dram_fill_data,
  input  logic         fill_ready,

  // walk tracker
  output logic         fetch_free,
  input  logic         fetch_issue,
  input  logic         fetch_leaf,
  input  logic [5:0]   fetch_entry,
  input  logic [31:0]  fetch_address,
  output logic         fetch_done,
  output logic [511:0] landing,
  output logic         leaf_sent,
  output logic [5:0]   leaf_sent_entry,

  output logic         idle
);

  logic       request_valid_q;
  logic [6:0] tag_q;
  logic [6:0] outstanding_tag_q;
  logic       outstanding_q;
  logic       landing_load;
  logic       landing_clk;
  logic       request_sent;

  // fetch register, taken again one cycle after each transfer. A fetch is outstanding
  // from its transfer, so a fill for a fetch still in the register is discarded.
  assign fetch_free      = !request_valid_q;
  assign request_sent    = dram_req_valid && dram_req_ready;
  assign leaf_sent       = request_sent && dram_req_data[39];
  assign leaf_sent_entry = dram_req_data[37:32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q   <= 1'b0;
      tag_q             <= '0;
      outstanding_q     <= 1'b0;
      outstanding_tag_q <= '0;
    end else begin
      if (fetch_issue)
        request_valid_q <= 1'b1;
      else if (request_sent)
        request_valid_q <= 1'b0;
      if (fetch_issue && !fetch_leaf)
        tag_q <= tag_q + 7'd1;
      if (request_sent && !dram_req_data[39]) begin
        outstanding_q     <= 1'b1;
        outstanding_tag_q <= dram_req_data[38:32];
      end else if (landing_load) begin
        outstanding_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue)
      dram_req_data <= {fetch_leaf ? {2'b10, fetch_entry} : {1'b0, tag_q}, fetch_address};
  end

  assign dram_req_valid = request_valid_q & rst_n;

  // the leaf path sets the ready; keep the sequencer's own fill
  assign dram_fill_ready = fill_ready & rst_n;
  assign landing_load    = dram_fill_valid && dram_fill_ready && outstanding_q
                        && (dram_fill_data[519:512] == {1'b0, outstanding_tag_q});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_done <= 1'b0;
    end else begin
      fetch_done <= landing_load;
    end
  end

  // sequencer's landing register
  icc_clock_gate u_landing_gate (
    .clk       (clk),
    .enable    (landing_load),
    .scan_en   (scan_en),
    .gated_clk (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing <= dram_fill_data[511:0];
  end

  assign idle = !request_valid_q && !outstanding_q;

endmodule
