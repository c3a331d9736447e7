// Response and job return

module icc_bank_output #(
  parameter int FILL_ENTRIES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        grant,
  input  logic        response_valid,
  input  logic [88:0] response,
  input  logic        response_hold,
  input  logic        hold_active,
  input  logic        job_valid,
  input  logic [46:0] job,
  input  logic [2:0]  announce,
  output logic        request,
  output logic        out_valid,
  output logic [90:0] out_data,
  output logic [2:0]  response_count
);

  localparam int JOB_DEPTH = FILL_ENTRIES + 1;
  localparam int JOB_COUNT_BITS = $clog2(JOB_DEPTH + 1);

  localparam logic [2:0] JOB_MISS  = 3'd0;
  localparam logic [2:0] JOB_EVICT = 3'd1;
  localparam logic [2:0] JOB_REENC = 3'd2;

  logic [89:0]               response_head;
  logic [46:0]               job_head;
  logic [JOB_COUNT_BITS-1:0] job_count;
  logic                      evict_sent;
  logic                      sending;
  logic                      out_free;
  logic                      job_ready;
  logic                      response_ready;
  logic                      bypass;
  logic                      take_job;
  logic                      take_response;
  logic                      response_push;
  logic                      job_pop;
  logic [2:0]                job_kind;
  logic [20:0]               job_leaf;
  logic [90:0]               job_word;
  logic [5:0]                debt;
  logic [5:0]                debt_total;
  logic                      rerequest;

  // response queue, entry bit 89 marks the overflowing write
  icc_bank_fifo #(
    .WIDTH (90),
    .DEPTH (4)
  ) u_response_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (response_push),
    .push_data ({response_hold, response}),
    .pop       (take_response),
    .head      (response_head),
    .count     (response_count)
  );

  // job queue, one item for each entry and one for the overflow
  icc_bank_fifo #(
    .WIDTH (47),
    .DEPTH (JOB_DEPTH)
  ) u_job_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (job_valid),
    .push_data (job),
    .pop       (job_pop),
    .head      (job_head),
    .count     (job_count)
  );

  // choose the next item, jobs first
  assign sending        = grant & out_valid;
  assign out_free       = ~out_valid | sending;
  assign job_ready      = (job_count != '0);
  assign response_ready = (response_count != 3'd0) & ~(response_head[89] & hold_active);
  assign take_job       = out_free & job_ready;
  assign take_response  = out_free & ~job_ready & response_ready;
  assign bypass         = out_free & ~job_ready & response_valid & (response_count == 3'd0)
                        & ~response_hold & ~hold_active;
  assign response_push  = response_valid & ~bypass;

  // an eviction item goes out as EVICT, then as MISS for the same entry
  assign job_pop = take_job & (~job_head[45] | evict_sent);

  always_comb begin
    if (job_head[46]) begin
      job_kind = JOB_REENC;
      job_leaf = job_head[41:21];
    end else if (job_head[45] && !evict_sent) begin
      job_kind = JOB_EVICT;
      job_leaf = {job_head[20:6], job_head[26:21]};
    end else begin
      job_kind = JOB_MISS;
      job_leaf = job_head[41:21];
    end
    job_word = {53'd0, job_head[5:0], job_leaf, 3'd0, job_head[44:42], job_kind, 2'd1};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      evict_sent <= 1'b0;
    end else if (take_job) begin
      evict_sent <= job_head[45] & ~evict_sent;
    end
  end

  // RSP output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= take_job | take_response | bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (take_job) begin
      out_data <= job_word;
    end else if (take_response) begin
      out_data <= {response_head[88:0], 2'd0};
    end else if (bypass) begin
      out_data <= {response, 2'd0};
    end
  end

  // one request pulse for each item, and again after an empty grant
  assign rerequest  = grant & ~out_valid;
  assign debt_total = debt + 6'(announce) + 6'(rerequest);

  always_ff @(posedge clk) begin
    if (reset) begin
      debt    <= 6'd0;
      request <= 1'b0;
    end else begin
      debt    <= debt_total - 6'(debt_total != 6'd0);
      request <= (debt_total != 6'd0);
    end
  end

endmodule
