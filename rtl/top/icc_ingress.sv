// Counter request ingress

module icc_ingress #(
  parameter int CNT_CREDITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // counter request port
  input  logic        cnt_req_valid,
  output logic        cnt_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0] cnt_req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // admission
  input  logic        enable,
  input  logic        init_done,

  // walk commands
  input  logic        command_request,
  input  logic [1:0]  command_code,
  input  logic [2:0]  command_entry,
  input  logic [2:0]  command_bank,
  output logic        command_ack,

  // credit returns straight from the bank pin registers, to keep the credit loop at four cycles
  input  logic [7:0]  credit_return,

  // REQ bus
  output logic [7:0]  req_valid,
  output logic [51:0] req_data,

  output logic        accept,
  output logic        credits_full
);

  logic       ready_q;
  logic [2:0] credits_q [8];
  logic [2:0] target_bank;
  logic [7:0] spend;
  logic [7:0] bank_open;
  logic [7:0] bank_spare;
  logic       ready_d;

  assign cnt_req_ready = ready_q & rst_n;
  assign accept        = cnt_req_valid & cnt_req_ready;
  assign target_bank   = cnt_req_data[14:12];

  // pick a slot for a walk command while the port is closed
  assign command_ack = command_request & !ready_q & rst_n;

  // spend and return credits
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      spend[b] = accept && (target_bank == 3'(b));
    end
  end

  // decide whether every bank still holds a credit after this edge, with the port's valid last
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_open[b]  = (credits_q[b] != 3'd0) || credit_return[b];
      bank_spare[b] = (credits_q[b] > 3'd1) || ((credits_q[b] == 3'd1) && credit_return[b]);
    end
  end

  assign ready_d = enable && init_done && !command_request && (&bank_open)
                && (!accept || bank_spare[target_bank]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      for (int b = 0; b < 8; b++) begin
        credits_q[b] <= 3'(CNT_CREDITS);
      end
    end else begin
      ready_q <= ready_d;
      for (int b = 0; b < 8; b++) begin
        credits_q[b] <= credits_q[b] - {2'b0, spend[b]} + {2'b0, credit_return[b]};
      end
    end
  end

  // load the REQ bus register from the port or the walk tracker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        req_valid[b] <= spend[b] || (command_ack && (command_bank == 3'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      req_data <= {cnt_req_data[11:6], cnt_req_data[35:15], cnt_req_data[48:36], 4'b0000,
                   cnt_req_data[54:49], cnt_req_data[55], 1'b0};
    end else if (command_ack) begin
      req_data <= {46'b0, command_entry, command_code, 1'b1};
    end
  end

  // report when every credit is home
  always_comb begin
    credits_full = 1'b1;
    for (int b = 0; b < 8; b++) begin
      if (credits_q[b] != 3'(CNT_CREDITS))
        credits_full = 1'b0;
    end
  end

endmodule
