// Response return

module icc_rsp_return (
  input  logic        clk,
  input  logic        rst_n,

  // RSP bus arbitration
  input  logic [7:0]  rsp_request,
  output logic [7:0]  rsp_grant,

  // RSP bus item, registered in the channel
  input  logic        item_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [90:0] item_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // counter response port
  output logic        cnt_rsp_valid,
  input  logic        cnt_rsp_ready,
  output logic [83:0] cnt_rsp_data,

  // job hand-off
  output logic        job_push,
  output logic [38:0] job_data,
  input  logic [3:0]  job_count,

  // accounting
  input  logic        accept,
  output logic        miss,
  output logic        idle
);

  // return FIFO here, job FIFO in the walk tracker
  localparam int RSP_DEPTH = 4;
  localparam int JOB_DEPTH = 8;

  logic [4:0]  request_count [8];
  logic [2:0]  last_grant;
  logic [7:0]  eligible;
  logic [7:0]  grant_d;
  logic        grant_any;
  logic [2:0]  grant_bank;
  logic        grant_delayed;
  logic        room;
  logic [2:0]  in_flight;
  logic        counts_zero;

  logic        item_is_response;
  logic        item_is_job;
  logic [2:0]  grant_bank_q;
  logic [2:0]  grant_bank_d1;
  logic [2:0]  item_bank_q;
  logic [83:0] item_response;

  logic        fifo_push;
  logic        fifo_pop;
  logic [83:0] fifo_head;
  logic        fifo_not_empty;
  logic [2:0]  fifo_count;

  logic        port_valid_q;
  logic        port_free;
  logic [11:0] outstanding_q;
  logic        accept_q;
  logic        returned_q;

  // count the slots each bank has asked for, taking a grant off one cycle late to keep the
  // request input off the counter's carry path
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      eligible[b] = (request_count[b] > {4'b0, rsp_grant[b]}) || rsp_request[b];
    end
  end

  // grant only while both FIFOs can take every grant in flight
  assign in_flight = {2'b0, |rsp_grant} + {2'b0, grant_delayed} + {2'b0, item_valid};
  assign room = ({1'b0, fifo_count} + {1'b0, in_flight} < 4'(RSP_DEPTH))
             && ({1'b0, job_count} + {2'b0, in_flight} < 5'(JOB_DEPTH));

  // pick the next eligible bank after the last grant
  always_comb begin
    grant_d    = '0;
    grant_any  = 1'b0;
    grant_bank = last_grant;
    for (int i = 1; i <= 8; i++) begin
      logic [2:0] candidate;
      candidate = last_grant + 3'(i);
      if (!grant_any && eligible[candidate] && room) begin
        grant_any  = 1'b1;
        grant_bank = candidate;
      end
    end
    if (grant_any)
      grant_d[grant_bank] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_grant     <= '0;
      grant_delayed <= 1'b0;
      last_grant    <= 3'd7;
      for (int b = 0; b < 8; b++) begin
        request_count[b] <= '0;
      end
    end else begin
      rsp_grant     <= grant_d;
      grant_delayed <= |rsp_grant;
      if (grant_any)
        last_grant <= grant_bank;
      for (int b = 0; b < 8; b++) begin
        request_count[b] <= request_count[b] + {4'b0, rsp_request[b]} - {4'b0, rsp_grant[b]};
      end
    end
  end

  // one bank on the RSP bus at a time
  assert property (@(posedge clk) disable iff (!rst_n) (rsp_grant & (rsp_grant - 8'd1)) == 8'd0);

  // split items into responses and jobs
  assign item_is_response = item_valid && (item_data[1:0] == 2'd0);
  assign item_is_job      = item_valid && (item_data[1:0] == 2'd1);

  // zero the counter of a failed response
  assign item_response = {item_data[2], item_data[15:3],
                          item_data[2] ? 70'b0 : {item_data[79:16], item_data[85:80]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss <= 1'b0;
    end else begin
      miss <= item_is_response && item_data[90];
    end
  end

  // follow the granted bank to its item
  always_ff @(posedge clk) begin
    grant_bank_q  <= grant_bank;
    grant_bank_d1 <= grant_bank_q;
    item_bank_q   <= grant_bank_d1;
  end

  // take leaf index bits 2:0 from the bank number, because identical banks cannot know their own
  assign job_push = item_is_job;
  assign job_data = {item_bank_q, item_data[4:2], item_data[7:5], item_data[31:11], item_bank_q, item_data[37:32]};

  // return FIFO with a bypass into the port register. Every response is written at the tail, which
  // grants keep free, so the port ready only steers the pointers and the port register.
  assign port_free = !port_valid_q || cnt_rsp_ready;
  assign fifo_pop  = port_free && fifo_not_empty;
  assign fifo_push = item_is_response && !(port_free && !fifo_not_empty);

  icc_fifo #(
    .WIDTH        (84),
    .POINTER_BITS (2)
  ) u_return_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .store     (item_is_response),
    .push      (fifo_push),
    .push_data (item_response),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .not_empty (fifo_not_empty),
    .count     (fifo_count)
  );

  // response port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else if (port_free) begin
      port_valid_q <= fifo_not_empty || item_is_response;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      if (fifo_not_empty)
        cnt_rsp_data <= fifo_head;
      else if (item_is_response)
        cnt_rsp_data <= item_response;
    end
  end

  assign cnt_rsp_valid = port_valid_q & rst_n;

  // count requests between the port and their responses, a cycle late to keep the ports off the adder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q      <= 1'b0;
      returned_q    <= 1'b0;
      outstanding_q <= '0;
    end else begin
      accept_q      <= accept;
      returned_q    <= cnt_rsp_valid && cnt_rsp_ready;
      outstanding_q <= outstanding_q + {11'b0, accept_q} - {11'b0, returned_q};
    end
  end

  always_comb begin
    counts_zero = 1'b1;
    for (int b = 0; b < 8; b++) begin
      if (request_count[b] != 5'd0)
        counts_zero = 1'b0;
    end
  end

  assign idle = (outstanding_q == 12'd0) && !accept_q && !returned_q && counts_zero && (rsp_grant == 8'd0) && !grant_delayed
             && !item_valid && !fifo_not_empty && !port_valid_q;

endmodule
