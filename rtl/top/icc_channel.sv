// Channel gather and receive registers

module icc_channel (
  input  logic           clk,
  input  logic           rst_n,

  // bank upstream buses
  input  logic [7:0]     bank_rsp_valid,
  input  logic [8*91-1:0] bank_rsp_data,
  input  logic [7:0]     bank_node_valid,
  input  logic [8*67-1:0] bank_node_data,
  input  logic [7:0]     bank_init_done,

  // receive registers
  output logic           item_valid,
  output logic [90:0]    item_data,
  output logic           node_valid,
  output logic [66:0]    node_data,
  output logic           init_done
);

  logic        rsp_valid_or;
  logic [90:0] rsp_data_or;
  logic        node_valid_or;
  logic [66:0] node_data_or;

  // gather column by column from the east end toward the mouth
  logic [3:0]        column_rsp_valid;
  logic [4*91-1:0]   column_rsp_data;
  logic [3:0]        column_node_valid;
  logic [4*67-1:0]   column_node_data;

  // Each column ORs its two banks into the sum from further east, so the
  // channel carries one copy of each bus instead of one for every bank.
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic        upstream_rsp_valid;
    logic [90:0] upstream_rsp_data;
    logic        upstream_node_valid;
    logic [66:0] upstream_node_data;

    if (c == 3) begin : g_end
      assign upstream_rsp_valid = 1'b0;
      assign upstream_rsp_data = '0;
      assign upstream_node_valid = 1'b0;
      assign upstream_node_data = '0;
    end else begin : g_link
      assign upstream_rsp_valid = column_rsp_valid[c+1];
      assign upstream_rsp_data = column_rsp_data[91*(c+1) +: 91];
      assign upstream_node_valid = column_node_valid[c+1];
      assign upstream_node_data = column_node_data[67*(c+1) +: 67];
    end

    icc_gather_column u_gather (
      .south    ({bank_rsp_valid[c], bank_rsp_data[91*c +: 91], bank_node_valid[c], bank_node_data[67*c +: 67]}),
      .north    ({bank_rsp_valid[c+4], bank_rsp_data[91*(c+4) +: 91], bank_node_valid[c+4], bank_node_data[67*(c+4) +: 67]}),
      .east     ({upstream_rsp_valid, upstream_rsp_data, upstream_node_valid, upstream_node_data}),
      .gathered ({column_rsp_valid[c], column_rsp_data[91*c +: 91], column_node_valid[c], column_node_data[67*c +: 67]})
    );
  end

  assign rsp_valid_or = column_rsp_valid[0];
  assign rsp_data_or = column_rsp_data[90:0];
  assign node_valid_or = column_node_valid[0];
  assign node_data_or = column_node_data[66:0];

  // register at the channel mouth
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid    <= 1'b0;
      node_valid    <= 1'b0;
      init_done     <= 1'b0;
    end else begin
      item_valid    <= rsp_valid_or;
      node_valid    <= node_valid_or;
      init_done     <= &bank_init_done;
    end
  end

  always_ff @(posedge clk) begin
    item_data <= rsp_data_or;
    node_data <= node_data_or;
  end

endmodule
