// Taurage-ICC four-state reset check

`timescale 1ns/1ps

module icc_xreset_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic          cnt_req_valid = 1'b0;
  wire           cnt_req_ready;
  logic [55:0]   cnt_req_data = '0;
  wire           cnt_rsp_valid;
  logic          cnt_rsp_ready = 1'b1;
  wire  [83:0]   cnt_rsp_data;
  wire           dram_req_valid;
  logic          dram_req_ready = 1'b1;
  wire  [39:0]   dram_req_data;
  logic          dram_fill_valid = 1'b0;
  wire           dram_fill_ready;
  logic [519:0]  dram_fill_data = '0;
  wire           mac_req_valid;
  logic          mac_req_ready = 1'b1;
  wire  [559:0]  mac_req_data;
  logic          mac_rsp_valid = 1'b0;
  wire           mac_rsp_ready;
  logic [71:0]   mac_rsp_data = '0;
  wire           reenc_req_valid;
  logic          reenc_req_ready = 1'b1;
  wire  [99:0]   reenc_req_data;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [7:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [16:0]   scan_in = '0;
  wire  [16:0]   scan_out;

  icc_top dut (
    .clk, .rst_n, .reg_clk, .reg_rst_n,
    .cnt_req_valid, .cnt_req_ready, .cnt_req_data,
    .cnt_rsp_valid, .cnt_rsp_ready, .cnt_rsp_data,
    .dram_req_valid, .dram_req_ready, .dram_req_data,
    .dram_fill_valid, .dram_fill_ready, .dram_fill_data,
    .mac_req_valid, .mac_req_ready, .mac_req_data,
    .mac_rsp_valid, .mac_rsp_ready, .mac_rsp_data,
    .reenc_req_valid, .reenc_req_ready, .reenc_req_data,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  real period_ns = 1.25;
  int fails = 0;
  bit core_checks = 1'b0;
  bit reg_checks = 1'b0;
  int unsigned cycle = 0;
  bit netlist_run = 1'b0;
  int responses = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    netlist_run = $test$plusargs("netlist");
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(4.13);
    forever #5.0 reg_clk = ~reg_clk;
  end

  function automatic void fail(string message);
    fails++;
    if (fails <= 20) $display("BENCH FAIL [%0d ns] %s", int'($realtime), message);
  endfunction

  // unknown control outputs
  always @(posedge clk) begin
    cycle++;
    if (core_checks) begin
      if ($isunknown({cnt_req_ready, cnt_rsp_valid, dram_req_valid, dram_fill_ready,
                      mac_req_valid, mac_rsp_ready, reenc_req_valid}))
        fail($sformatf("unknown core control output: req_ready %b rsp_valid %b dram_req %b fill_ready %b mac_req %b mac_rsp_ready %b reenc %b",
                       cnt_req_ready, cnt_rsp_valid, dram_req_valid, dram_fill_ready,
                       mac_req_valid, mac_rsp_ready, reenc_req_valid));
      // In a routed netlist each scan output is the last flop of its chain,
      // which has no reset and is read only while the chains shift.
      if (!netlist_run && $isunknown(scan_out))
        fail($sformatf("unknown scan_out %b", scan_out));
      if (cnt_rsp_valid && $isunknown(cnt_rsp_data))
        fail("unknown response data");
      if (dram_req_valid && $isunknown(dram_req_data))
        fail("unknown fetch data");
      if (mac_req_valid && $isunknown(mac_req_data))
        fail("unknown MAC request data");
    end
  end

  always @(posedge reg_clk) begin
    if (reg_checks && $isunknown(reg_ack))
      fail("unknown reg_ack");
    if (reg_checks && reg_ack && $isunknown(reg_rdata))
      fail("unknown reg_rdata");
  end

  // zero nodes and zero MACs, which verify against each other
  always @(posedge clk) begin
    if (dram_fill_valid && dram_fill_ready) dram_fill_valid <= 1'b0;
    if (mac_rsp_valid && mac_rsp_ready) mac_rsp_valid <= 1'b0;
    if (rst_n && dram_req_valid && dram_req_ready) begin
      dram_fill_valid <= 1'b1;
      dram_fill_data <= {dram_req_data[39:32], 512'h0};
    end
    if (rst_n && mac_req_valid && mac_req_ready) begin
      mac_rsp_valid <= 1'b1;
      mac_rsp_data <= {mac_req_data[557:550], 64'h0};
    end
    if (cnt_rsp_valid && cnt_rsp_ready) responses++;
    if (cnt_req_valid && cnt_req_ready) begin
      cnt_req_valid <= 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited = 0;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address %h", address));
    rdata = reg_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 400);
  endtask

  initial begin : sequence_main
    logic [31:0] value;
    int waited;
    #(0.5);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(6.0);
    core_checks = 1'b1;
    reg_checks = 1'b1;
    #(50.0);
    reg_rst_n = 1'b1;
    #(12.3);
    rst_n = 1'b1;

    // start-up
    waited = 0;
    do begin
      reg_access(1'b0, 8'h08, '0, value);
      waited++;
    end while (value[0] !== 1'b1 && waited < 20);
    if (value[0] !== 1'b1) fail($sformatf("STATUS after reset reads %h", value));
    reg_access(1'b1, 8'h0C, 32'h0000_1000, value);
    reg_access(1'b1, 8'h04, 32'h2, value);
    reg_access(1'b1, 8'h04, 32'h1, value);

    // a few requests, then idle cycles
    for (int n = 0; n < 6; n++) begin
      @(posedge clk);
      cnt_req_data <= {n[0], 6'h3, 13'(n), 36'(n * 36'h1000 + 36'h40)};
      cnt_req_valid <= 1'b1;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (!(cnt_req_valid && cnt_req_ready) && waited < 400);
      repeat (60) @(posedge clk);
    end
    repeat (300) @(posedge clk);
    $display("xreset: %0d cycles after reset, %0d responses", cycle, responses);
    if (responses != 6) fail($sformatf("%0d of 6 responses", responses));
    if (fails == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d unknown outputs or mismatches", fails);
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
