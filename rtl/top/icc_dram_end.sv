// DRAM link end and FILL streamer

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

  // walk tracker
  input  logic         fetch_issue,
  input  logic [31:0]  fetch_address,
  output logic         fetch_done,
  output logic [511:0] landing,

  input  logic         stream_start,
  input  logic [2:0]   stream_bank,
  input  logic [2:0]   stream_entry,
  input  logic         stream_error,
  output logic         stream_done,

  // FILL bus
  output logic [7:0]   fill_valid,
  output logic [70:0]  fill_data,

  output logic         idle
);

  logic       request_valid_q;
  logic [7:0] tag_q;
  logic [7:0] outstanding_tag_q;
  logic       outstanding_q;
  logic       fill_ready_q;
  logic       landing_load;
  logic       landing_clk;

  logic       stream_active_q;
  logic [2:0] beat_q;
  logic [2:0] stream_bank_q;
  logic [2:0] stream_entry_q;
  logic       stream_error_q;

  // fetch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q   <= 1'b0;
      tag_q             <= '0;
      outstanding_q     <= 1'b0;
      outstanding_tag_q <= '0;
    end else begin
      if (fetch_issue) begin
        request_valid_q   <= 1'b1;
        tag_q             <= tag_q + 8'd1;
        outstanding_q     <= 1'b1;
        outstanding_tag_q <= tag_q;
      end else begin
        if (dram_req_valid && dram_req_ready)
          request_valid_q <= 1'b0;
        if (landing_load)
          outstanding_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue)
      dram_req_data <= {tag_q, fetch_address};
  end

  assign dram_req_valid = request_valid_q & rst_n;

  // take every fill, keep only the outstanding one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q <= 1'b0;
      fetch_done   <= 1'b0;
    end else begin
      fill_ready_q <= 1'b1;
      fetch_done   <= landing_load;
    end
  end

  assign dram_fill_ready = fill_ready_q & rst_n;
  assign landing_load    = dram_fill_valid && dram_fill_ready && outstanding_q
                        && (dram_fill_data[519:512] == outstanding_tag_q);

  // landing buffer
  icc_clock_gate u_landing_gate (
    .clk       (clk),
    .enable    (landing_load),
    .scan_en   (scan_en),
    .gated_clk (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing <= dram_fill_data[511:0];
  end

  // stream the landing buffer to a bank entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active_q <= 1'b0;
      beat_q          <= '0;
      fill_valid      <= '0;
      stream_done     <= 1'b0;
    end else begin
      stream_done <= 1'b0;
      fill_valid  <= '0;
      if (stream_start) begin
        stream_active_q <= 1'b1;
        beat_q          <= '0;
      end else if (stream_active_q) begin
        fill_valid[stream_bank_q] <= 1'b1;
        beat_q                    <= beat_q + 3'd1;
        if (beat_q == 3'd7) begin
          stream_active_q <= 1'b0;
          stream_done     <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      stream_bank_q  <= stream_bank;
      stream_entry_q <= stream_entry;
      stream_error_q <= stream_error;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_active_q) begin
      fill_data <= {stream_error_q && (beat_q == 3'd7), stream_entry_q, beat_q, landing[64*beat_q +: 64]};
    end
  end

  assign idle = !request_valid_q && !outstanding_q && !stream_active_q;

endmodule
