// Taurage-ICC top

module icc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // counter request and response
  input  logic         cnt_req_valid,
  output logic         cnt_req_ready,
  input  logic [55:0]  cnt_req_data,
  output logic         cnt_rsp_valid,
  input  logic         cnt_rsp_ready,
  output logic [83:0]  cnt_rsp_data,

  // node fetch and fill
  output logic         dram_req_valid,
  input  logic         dram_req_ready,
  output logic [39:0]  dram_req_data,
  input  logic         dram_fill_valid,
  output logic         dram_fill_ready,
  input  logic [519:0] dram_fill_data,

  // MAC link
  output logic         mac_req_valid,
  input  logic         mac_req_ready,
  output logic [559:0] mac_req_data,
  input  logic         mac_rsp_valid,
  output logic         mac_rsp_ready,
  input  logic [71:0]  mac_rsp_data,

  // re-encryption request
  output logic         reenc_req_valid,
  input  logic         reenc_req_ready,
  output logic [99:0]  reenc_req_data,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // resets, also used as the synchronizers' asynchronous clears
  logic core_rst_n;
  /* verilator lint_off SYNCASYNCNET */
  logic reg_domain_rst_n;
  logic crossing_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  // channel
  logic [7:0]      req_valid;
  logic [51:0]     req_data;
  logic [7:0]      fill_valid;
  logic [70:0]     fill_data;
  logic [7:0]      rsp_grant;
  logic [7:0]      bank_cnt_credit;
  logic [7:0]      bank_rsp_request;
  logic [7:0]      bank_rsp_valid;
  logic [8*91-1:0] bank_rsp_data;
  logic [7:0]      bank_node_valid;
  logic [8*67-1:0] bank_node_data;
  logic [7:0]      bank_init_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]     bank_scan_out;
  logic            scan_spare;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            item_valid;
  logic [90:0]     item_data;
  logic            node_valid;
  logic [66:0]     node_data;
  logic            init_done;

  // ingress and return
  logic        accept;
  logic        credits_full;
  logic        miss;
  logic        return_idle;
  logic        job_push;
  logic [38:0] job_data;
  logic [3:0]  job_count;

  // walk tracker
  logic         command_request;
  logic [1:0]   command_code;
  logic [2:0]   command_entry;
  logic [2:0]   command_bank;
  logic         command_ack;
  logic         node_done;
  logic [447:0] assembly;
  logic         fetch_free;
  logic         fetch_issue;
  logic         fetch_leaf;
  logic [5:0]   fetch_entry;
  logic [31:0]  node_address;
  logic         fetch_done;
  logic [511:0] landing;
  logic         record_write;
  logic [20:0]  record_leaf;
  logic [5:0]   record_minor;
  logic [63:0]  slot_major;
  logic         parent_end;
  logic         record_ready;
  logic         fetches_outstanding;
  logic         leaf_sent;
  logic [5:0]   leaf_sent_entry;
  logic         verify_sent;
  logic [1:0]   verify_sent_buffer;
  logic         error_request;
  logic         error_ack;
  logic         leaf_fill_ready;
  logic         verify_request;
  logic [1:0]   verify_buffer;
  logic [31:0]  verify_address;
  logic [69:0]  verify_parent;
  logic [447:0] verify_counters;
  logic         verify_grant;
  logic         leaf_result;
  logic [1:0]   leaf_result_buffer;
  logic [63:0]  leaf_result_mac;
  logic         mac_slot;
  logic         mac_issue;
  logic         mac_sign;
  logic [69:0]  mac_parent;
  logic [447:0] mac_counters;
  logic         mac_done;
  logic         mac_pass;
  logic         reenc_start;
  logic [23:0]  reenc_page;
  logic [5:0]   reenc_key;
  logic         reenc_done;
  logic         sequencer_error;
  logic         leaf_error;
  logic         integrity_error;
  logic         tracker_idle;
  logic         leaf_idle;
  logic         dram_idle;
  logic         mac_idle;
  logic         reenc_idle;

  // registers
  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        enable;
  logic        root_clear;
  logic [31:0] dram_base;
  logic        root_valid;
  logic [63:0] root_major;
  logic        block_idle;

  // synchronize the resets
  icc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  icc_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reg_domain_rst_n)
  );

  icc_reset_sync u_crossing_reset (
    .clk        (clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (crossing_rst_n)
  );

  // scan chains are stitched in layout
  assign scan_out   = '0;
  assign scan_spare = scan_in[16];

  // counter request ingress
  icc_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cnt_req_valid   (cnt_req_valid),
    .cnt_req_ready   (cnt_req_ready),
    .cnt_req_data    (cnt_req_data),
    .enable          (enable),
    .init_done       (init_done),
    .command_request (command_request),
    .command_code    (command_code),
    .command_entry   (command_entry),
    .command_bank    (command_bank),
    .command_ack     (command_ack),
    .credit_return   (bank_cnt_credit),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .accept          (accept),
    .credits_full    (credits_full)
  );

  // banks
  icc_bank u_bank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (bank_scan_out[1:0]),
    .req_valid   (req_valid[0]),
    .req_data    (req_data),
    .cnt_credit  (bank_cnt_credit[0]),
    .fill_valid  (fill_valid[0]),
    .fill_data   (fill_data),
    .rsp_request (bank_rsp_request[0]),
    .rsp_grant   (rsp_grant[0]),
    .rsp_valid   (bank_rsp_valid[0]),
    .rsp_data    (bank_rsp_data[90:0]),
    .node_valid  (bank_node_valid[0]),
    .node_data   (bank_node_data[66:0]),
    .init_done   (bank_init_done[0])
  );

  icc_bank u_bank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (bank_scan_out[3:2]),
    .req_valid   (req_valid[1]),
    .req_data    (req_data),
    .cnt_credit  (bank_cnt_credit[1]),
    .fill_valid  (fill_valid[1]),
    .fill_data   (fill_data),
    .rsp_request (bank_rsp_request[1]),
    .rsp_grant   (rsp_grant[1]),
    .rsp_valid   (bank_rsp_valid[1]),
    .rsp_data    (bank_rsp_data[181:91]),
    .node_valid  (bank_node_valid[1]),
    .node_data   (bank_node_data[133:67]),
    .init_done   (bank_init_done[1])
  );

  icc_bank u_bank2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (bank_scan_out[5:4]),
    .req_valid   (req_valid[2]),
    .req_data    (req_data),
    .cnt_credit  (bank_cnt_credit[2]),
    .fill_valid  (fill_valid[2]),
    .fill_data   (fill_data),
    .rsp_request (bank_rsp_request[2]),
    .rsp_grant   (rsp_grant[2]),
    .rsp_valid   (bank_rsp_valid[2]),
    .rsp_data    (bank_rsp_data[272:182]),
    .node_valid  (bank_node_valid[2]),
    .node_data   (bank_node_data[200:134]),
    .init_done   (bank_init_done[2])
  );

  icc_bank u_bank3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (bank_scan_out[7:6]),
    .req_valid   (req_valid[3]),
    .req_data    (req_data),
    .cnt_credit  (bank_cnt_credit[3]),
    .fill_valid  (fill_valid[3]),
    .fill_data   (fill_data),
    .rsp_request (bank_rsp_request[3]),
    .rsp_grant   (rsp_grant[3]),
    .rsp_valid   (bank_rsp_valid[3]),
    .rsp_data    (bank_rsp_data[363:273]),
    .node_valid  (bank_node_valid[3]),
    .node_data   (bank_node_data[267:201]),
    .init_done   (bank_init_done[3])
  );

  icc_bank u_bank4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[9:8]),
    .scan_out    (bank_scan_out[9:8]),
    .req_valid   (req_valid[4]),
    .req_data    (req_data),
    .cnt_credit  (bank_cnt_credit[4]),
    .fill_valid  (fill_valid[4]),
    .fill_data   (fill_data),
    .rsp_request (bank_rsp_request[4]),
    .rsp_grant   (rsp_grant[4]),
    .rsp_valid   (bank_rsp_valid[4]),
    .rsp_data    (bank_rsp_data[454:364]),
    .node_valid  (bank_node_valid[4]),
    .node_data   (bank_node_data[334:268]),
    .init_done   (bank_init_done[4])
  );

  icc_bank u_bank5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:10]),
    .scan_out    (bank_scan_out[11:10]),
    .req_valid   (req_valid[5]),
    .req_data    (req_data),
    .cnt_credit  (bank_cnt_credit[5]),
    .fill_valid  (fill_valid[5]),
    .fill_data   (fill_data),
    .rsp_request (bank_rsp_request[5]),
    .rsp_grant   (rsp_grant[5]),
    .rsp_valid   (bank_rsp_valid[5]),
    .rsp_data    (bank_rsp_data[545:455]),
    .node_valid  (bank_node_valid[5]),
    .node_data   (bank_node_data[401:335]),
    .init_done   (bank_init_done[5])
  );

  icc_bank u_bank6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[13:12]),
    .scan_out    (bank_scan_out[13:12]),
    .req_valid   (req_valid[6]),
    .req_data    (req_data),
    .cnt_credit  (bank_cnt_credit[6]),
    .fill_valid  (fill_valid[6]),
    .fill_data   (fill_data),
    .rsp_request (bank_rsp_request[6]),
    .rsp_grant   (rsp_grant[6]),
    .rsp_valid   (bank_rsp_valid[6]),
    .rsp_data    (bank_rsp_data[636:546]),
    .node_valid  (bank_node_valid[6]),
    .node_data   (bank_node_data[468:402]),
    .init_done   (bank_init_done[6])
  );

  icc_bank u_bank7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:14]),
    .scan_out    (bank_scan_out[15:14]),
    .req_valid   (req_valid[7]),
    .req_data    (req_data),
    .cnt_credit  (bank_cnt_credit[7]),
    .fill_valid  (fill_valid[7]),
    .fill_data   (fill_data),
    .rsp_request (bank_rsp_request[7]),
    .rsp_grant   (rsp_grant[7]),
    .rsp_valid   (bank_rsp_valid[7]),
    .rsp_data    (bank_rsp_data[727:637]),
    .node_valid  (bank_node_valid[7]),
    .node_data   (bank_node_data[535:469]),
    .init_done   (bank_init_done[7])
  );
  // gather the bank buses
  icc_channel u_channel (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_data   (bank_rsp_data),
    .bank_node_valid (bank_node_valid),
    .bank_node_data  (bank_node_data),
    .bank_init_done  (bank_init_done),
    .item_valid      (item_valid),
    .item_data       (item_data),
    .node_valid      (node_valid),
    .node_data       (node_data),
    .init_done       (init_done)
  );

  // response return
  icc_rsp_return u_rsp_return (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rsp_request   (bank_rsp_request),
    .rsp_grant     (rsp_grant),
    .item_valid    (item_valid),
    .item_data     (item_data),
    .cnt_rsp_valid (cnt_rsp_valid),
    .cnt_rsp_ready (cnt_rsp_ready),
    .cnt_rsp_data  (cnt_rsp_data),
    .job_push      (job_push),
    .job_data      (job_data),
    .job_count     (job_count),
    .accept        (accept),
    .miss          (miss),
    .idle          (return_idle)
  );

  // walk tracker
  icc_walk_tracker u_walk_tracker (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .job_push        (job_push),
    .job_data        (job_data),
    .job_count       (job_count),
    .dram_base       (dram_base),
    .root_clear      (root_clear),
    .root_valid      (root_valid),
    .root_major      (root_major),
    .command_request (command_request),
    .command_code    (command_code),
    .command_entry   (command_entry),
    .command_bank    (command_bank),
    .command_ack     (command_ack),
    .node_done       (node_done),
    .assembly        (assembly),
    .fetch_free      (fetch_free),
    .fetch_issue     (fetch_issue),
    .fetch_leaf      (fetch_leaf),
    .fetch_entry     (fetch_entry),
    .node_address    (node_address),
    .fetch_done      (fetch_done),
    .landing         (landing),
    .record_write    (record_write),
    .record_leaf     (record_leaf),
    .record_minor    (record_minor),
    .slot_major      (slot_major),
    .parent_end      (parent_end),
    .record_ready    (record_ready),
    .fetches_outstanding (fetches_outstanding),
    .error_request   (error_request),
    .error_ack       (error_ack),
    .mac_slot        (mac_slot),
    .mac_issue       (mac_issue),
    .mac_sign        (mac_sign),
    .mac_parent      (mac_parent),
    .mac_counters    (mac_counters),
    .mac_done        (mac_done),
    .mac_pass        (mac_pass),
    .reenc_start     (reenc_start),
    .reenc_page      (reenc_page),
    .reenc_key       (reenc_key),
    .reenc_done      (reenc_done),
    .integrity_error (sequencer_error),
    .idle            (tracker_idle)
  );

  // leaf fetches in flight, their verifies and the FILL bus
  icc_leaf_path #(
    .FILL_ENTRIES (5)
  ) u_leaf_path (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .dram_base           (dram_base),
    .record_write        (record_write),
    .record_bank         (fetch_entry[5:3]),
    .record_entry        (fetch_entry[2:0]),
    .record_leaf         (record_leaf),
    .record_minor        (record_minor),
    .slot_major          (slot_major),
    .parent_end          (parent_end),
    .record_ready        (record_ready),
    .fetches_outstanding (fetches_outstanding),
    .fetch_sent          (leaf_sent),
    .fetch_sent_entry    (leaf_sent_entry),
    .dram_fill_valid     (dram_fill_valid),
    .dram_fill_data      (dram_fill_data),
    .fill_ready          (leaf_fill_ready),
    .verify_request      (verify_request),
    .verify_buffer       (verify_buffer),
    .verify_address      (verify_address),
    .verify_parent       (verify_parent),
    .verify_counters     (verify_counters),
    .verify_grant        (verify_grant),
    .verify_sent         (verify_sent),
    .verify_sent_buffer  (verify_sent_buffer),
    .result_valid        (leaf_result),
    .result_buffer       (leaf_result_buffer),
    .result_mac          (leaf_result_mac),
    .error_request       (error_request),
    .error_bank          (fetch_entry[5:3]),
    .error_entry         (fetch_entry[2:0]),
    .error_ack           (error_ack),
    .fill_valid          (fill_valid),
    .fill_data           (fill_data),
    .integrity_error     (leaf_error),
    .idle                (leaf_idle)
  );

  assign integrity_error = sequencer_error || leaf_error;

  // NODE bus assembly
  icc_assembly_buffer u_assembly_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .node_valid (node_valid),
    .node_data  (node_data),
    .node_done  (node_done),
    .counters   (assembly)
  );

  // DRAM link
  icc_dram_end u_dram_end (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .dram_req_valid  (dram_req_valid),
    .dram_req_ready  (dram_req_ready),
    .dram_req_data   (dram_req_data),
    .dram_fill_valid (dram_fill_valid),
    .dram_fill_ready (dram_fill_ready),
    .dram_fill_data  (dram_fill_data),
    .fill_ready      (leaf_fill_ready),
    .fetch_free      (fetch_free),
    .fetch_issue     (fetch_issue),
    .fetch_leaf      (fetch_leaf),
    .fetch_entry     (fetch_entry),
    .fetch_address   (node_address),
    .fetch_done      (fetch_done),
    .landing         (landing),
    .leaf_sent       (leaf_sent),
    .leaf_sent_entry (leaf_sent_entry),
    .idle            (dram_idle)
  );

  // MAC link
  icc_mac_end u_mac_end (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .mac_req_valid  (mac_req_valid),
    .mac_req_ready  (mac_req_ready),
    .mac_req_data   (mac_req_data),
    .mac_rsp_valid  (mac_rsp_valid),
    .mac_rsp_ready  (mac_rsp_ready),
    .mac_rsp_data   (mac_rsp_data),
    .sequencer_slot (mac_slot),
    .issue          (mac_issue),
    .sign           (mac_sign),
    .address        (node_address),
    .parent_counter (mac_parent),
    .counters       (mac_counters),
    .expected_mac   ({landing[511:480], landing[383:352]}),
    .done           (mac_done),
    .pass           (mac_pass),
    .verify_request (verify_request),
    .verify_buffer  (verify_buffer),
    .verify_address (verify_address),
    .verify_parent  (verify_parent),
    .verify_counters (verify_counters),
    .verify_grant   (verify_grant),
    .verify_sent    (verify_sent),
    .verify_sent_buffer (verify_sent_buffer),
    .leaf_result    (leaf_result),
    .leaf_result_buffer (leaf_result_buffer),
    .leaf_result_mac (leaf_result_mac),
    .idle           (mac_idle)
  );

  // re-encryption requests
  icc_reenc_queue u_reenc_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reenc_req_valid (reenc_req_valid),
    .reenc_req_ready (reenc_req_ready),
    .reenc_req_data  (reenc_req_data),
    .start           (reenc_start),
    .page_index      (reenc_page),
    .key_id          (reenc_key),
    .old_counters    (assembly),
    .done            (reenc_done),
    .idle            (reenc_idle)
  );

  // register port and file
  icc_reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_domain_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .crossing_rst_n (crossing_rst_n),
    .core_rst_n     (core_rst_n),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  assign block_idle = return_idle && credits_full && tracker_idle && leaf_idle && dram_idle && mac_idle && reenc_idle;

  icc_reg_file u_reg_file (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .enable          (enable),
    .root_clear      (root_clear),
    .dram_base       (dram_base),
    .init_done       (init_done),
    .idle            (block_idle),
    .integrity_error (integrity_error),
    .miss            (miss),
    .root_valid      (root_valid),
    .root_major      (root_major)
  );

endmodule
