// Register file

module icc_reg_file (
  input  logic        clk,
  input  logic        rst_n,

  // access from the register port
  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // control
  output logic        enable,
  output logic        root_clear,
  output logic [31:0] dram_base,

  // status and counts
  input  logic        init_done,
  input  logic        idle,
  input  logic        integrity_error,
  input  logic        miss,
  input  logic        root_valid,
  input  logic [63:0] root_major
);

  localparam logic [31:0] BLOCK_ID = 32'h1CC0_0100;

  logic        error_flag_q;
  logic [31:0] error_count_q;
  logic [31:0] miss_count_q;
  logic        write_ctrl;
  logic        write_status;
  logic        write_base;

  assign write_ctrl   = access && access_write && (access_address == 8'h04);
  assign write_status = access && access_write && (access_address == 8'h08);
  assign write_base   = access && access_write && (access_address == 8'h0C);

  // control and base
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      root_clear <= 1'b0;
      dram_base  <= '0;
    end else begin
      root_clear <= write_ctrl && access_wdata[1];
      if (write_ctrl)
        enable <= access_wdata[0];
      if (write_base)
        dram_base <= access_wdata;
    end
  end

  // error flag, set wins over clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flag_q <= 1'b0;
    end else if (integrity_error) begin
      error_flag_q <= 1'b1;
    end else if (write_status && access_wdata[1]) begin
      error_flag_q <= 1'b0;
    end
  end

  // counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count_q <= '0;
      miss_count_q  <= '0;
    end else begin
      if (integrity_error && (error_count_q != 32'hFFFF_FFFF))
        error_count_q <= error_count_q + 32'd1;
      if (miss)
        miss_count_q <= miss_count_q + 32'd1;
    end
  end

  // read
  always_comb begin
    case (access_address)
      8'h00:   access_rdata = BLOCK_ID;
      8'h04:   access_rdata = {31'b0, enable};
      8'h08:   access_rdata = {29'b0, idle, error_flag_q, init_done};
      8'h0C:   access_rdata = dram_base;
      8'h10:   access_rdata = error_count_q;
      8'h14:   access_rdata = miss_count_q;
      8'h18:   access_rdata = root_valid ? root_major[31:0] : 32'b0;
      8'h1C:   access_rdata = root_valid ? root_major[63:32] : 32'b0;
      default: access_rdata = 32'b0;
    endcase
  end

endmodule
