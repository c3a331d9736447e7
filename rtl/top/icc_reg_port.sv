// Register port crossing

module icc_reg_port (
  // register domain
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core domain
  input  logic        clk,
  input  logic        crossing_rst_n,
  input  logic        core_rst_n,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    READY,
    ACKED
  } crossing_state_t;

  logic            request_q;
  logic            write_q;
  logic [7:0]      address_q;
  logic [31:0]     wdata_q;
  logic            ack_sync;
  logic            ack_q;

  logic            request_sync;
  crossing_state_t state_q;
  logic            ack_core_q;
  logic [31:0]     rdata_core_q;

  // register the request next to the pins
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_q   <= reg_write;
    address_q <= reg_addr;
    wdata_q   <= reg_wdata;
  end

  // bring the request into the core domain
  icc_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  // perform the access once the core is out of reset
  assign access         = (state_q == READY) && request_sync && core_rst_n;
  assign access_write   = write_q;
  assign access_address = address_q;
  assign access_wdata   = wdata_q;

  // wait for a low request after reset so that a held request is not taken twice
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      state_q    <= WAIT_LOW;
      ack_core_q <= 1'b0;
    end else begin
      case (state_q)
        WAIT_LOW: begin
          if (!request_sync)
            state_q <= READY;
        end
        READY: begin
          if (access) begin
            state_q    <= ACKED;
            ack_core_q <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state_q    <= READY;
            ack_core_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access)
      rdata_core_q <= access_rdata;
  end

  // return the acknowledge
  icc_sync2 u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_core_q),
    .q     (ack_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= ack_sync;
    end
  end

  // read data settled two edges before the acknowledge arrived
  always_ff @(posedge reg_clk) begin
    if (ack_sync && !ack_q)
      reg_rdata <= rdata_core_q;
  end

  assign reg_ack = ack_q & reg_rst_n;

endmodule
