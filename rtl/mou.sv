// Top level of the memory ordering unit.
module mou (
  // CLOCKS AND RESETS
  input  logic          clk,
  input  logic          pclk,
  input  logic          rst_n,
  input  logic          presetn,

  // SCAN
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [32:0]   scan_in,          // connected by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [32:0]   scan_out,

  // REQUEST PORT 0
  input  logic          req0_valid,
  output logic          req0_ready,
  input  logic          req0_store,
  input  logic [39:0]   req0_addr,
  input  logic [63:0]   req0_data,
  input  logic [7:0]    req0_mask,
  input  logic          req0_wait_en,
  input  logic [7:0]    req0_wait_token,
  input  logic          req0_rel_en,
  input  logic [7:0]    req0_rel_token,

  // REQUEST PORT 1
  input  logic          req1_valid,
  output logic          req1_ready,
  input  logic          req1_store,
  input  logic [39:0]   req1_addr,
  input  logic [63:0]   req1_data,
  input  logic [7:0]    req1_mask,
  input  logic          req1_wait_en,
  input  logic [7:0]    req1_wait_token,
  input  logic          req1_rel_en,
  input  logic [7:0]    req1_rel_token,

  // REQUEST PORT 2
  input  logic          req2_valid,
  output logic          req2_ready,
  input  logic          req2_store,
  input  logic [39:0]   req2_addr,
  input  logic [63:0]   req2_data,
  input  logic [7:0]    req2_mask,
  input  logic          req2_wait_en,
  input  logic [7:0]    req2_wait_token,
  input  logic          req2_rel_en,
  input  logic [7:0]    req2_rel_token,

  // REQUEST PORT 3
  input  logic          req3_valid,
  output logic          req3_ready,
  input  logic          req3_store,
  input  logic [39:0]   req3_addr,
  input  logic [63:0]   req3_data,
  input  logic [7:0]    req3_mask,
  input  logic          req3_wait_en,
  input  logic [7:0]    req3_wait_token,
  input  logic          req3_rel_en,
  input  logic [7:0]    req3_rel_token,

  // REQUEST PORT 4
  input  logic          req4_valid,
  output logic          req4_ready,
  input  logic          req4_store,
  input  logic [39:0]   req4_addr,
  input  logic [63:0]   req4_data,
  input  logic [7:0]    req4_mask,
  input  logic          req4_wait_en,
  input  logic [7:0]    req4_wait_token,
  input  logic          req4_rel_en,
  input  logic [7:0]    req4_rel_token,

  // REQUEST PORT 5
  input  logic          req5_valid,
  output logic          req5_ready,
  input  logic          req5_store,
  input  logic [39:0]   req5_addr,
  input  logic [63:0]   req5_data,
  input  logic [7:0]    req5_mask,
  input  logic          req5_wait_en,
  input  logic [7:0]    req5_wait_token,
  input  logic          req5_rel_en,
  input  logic [7:0]    req5_rel_token,

  // REQUEST PORT 6
  input  logic          req6_valid,
  output logic          req6_ready,
  input  logic          req6_store,
  input  logic [39:0]   req6_addr,
  input  logic [63:0]   req6_data,
  input  logic [7:0]    req6_mask,
  input  logic          req6_wait_en,
  input  logic [7:0]    req6_wait_token,
  input  logic          req6_rel_en,
  input  logic [7:0]    req6_rel_token,

  // REQUEST PORT 7
  input  logic          req7_valid,
  output logic          req7_ready,
  input  logic          req7_store,
  input  logic [39:0]   req7_addr,
  input  logic [63:0]   req7_data,
  input  logic [7:0]    req7_mask,
  input  logic          req7_wait_en,
  input  logic [7:0]    req7_wait_token,
  input  logic          req7_rel_en,
  input  logic [7:0]    req7_rel_token,

  // TOKEN PORT 0
  input  logic          tok0_valid,
  output logic          tok0_ready,
  input  logic [7:0]    tok0_id,

  // TOKEN PORT 1
  input  logic          tok1_valid,
  output logic          tok1_ready,
  input  logic [7:0]    tok1_id,

  // CONSUMER PORT 0
  output logic          rsp0_valid,
  input  logic          rsp0_ready,
  output logic [63:0]   rsp0_data,

  // CONSUMER PORT 1
  output logic          rsp1_valid,
  input  logic          rsp1_ready,
  output logic [63:0]   rsp1_data,

  // CONSUMER PORT 2
  output logic          rsp2_valid,
  input  logic          rsp2_ready,
  output logic [63:0]   rsp2_data,

  // CONSUMER PORT 3
  output logic          rsp3_valid,
  input  logic          rsp3_ready,
  output logic [63:0]   rsp3_data,

  // CONSUMER PORT 4
  output logic          rsp4_valid,
  input  logic          rsp4_ready,
  output logic [63:0]   rsp4_data,

  // CONSUMER PORT 5
  output logic          rsp5_valid,
  input  logic          rsp5_ready,
  output logic [63:0]   rsp5_data,

  // CONSUMER PORT 6
  output logic          rsp6_valid,
  input  logic          rsp6_ready,
  output logic [63:0]   rsp6_data,

  // CONSUMER PORT 7
  output logic          rsp7_valid,
  input  logic          rsp7_ready,
  output logic [63:0]   rsp7_data,

  // FILL BUS
  input  logic [575:0]  fill_in,
  output logic [575:0]  fill_out,

  // CHANNEL 0
  output logic          ch0_req_valid,
  input  logic          ch0_req_ready,
  output logic          ch0_req_store,
  output logic [9:0]    ch0_req_tag,
  output logic [39:0]   ch0_req_addr,
  output logic [63:0]   ch0_req_data,
  output logic [7:0]    ch0_req_mask,
  input  logic          ch0_rsp_valid,
  output logic          ch0_rsp_ready,
  input  logic [9:0]    ch0_rsp_tag,
  input  logic [63:0]   ch0_rsp_data,

  // CHANNEL 1
  output logic          ch1_req_valid,
  input  logic          ch1_req_ready,
  output logic          ch1_req_store,
  output logic [9:0]    ch1_req_tag,
  output logic [39:0]   ch1_req_addr,
  output logic [63:0]   ch1_req_data,
  output logic [7:0]    ch1_req_mask,
  input  logic          ch1_rsp_valid,
  output logic          ch1_rsp_ready,
  input  logic [9:0]    ch1_rsp_tag,
  input  logic [63:0]   ch1_rsp_data,

  // CHANNEL 2
  output logic          ch2_req_valid,
  input  logic          ch2_req_ready,
  output logic          ch2_req_store,
  output logic [9:0]    ch2_req_tag,
  output logic [39:0]   ch2_req_addr,
  output logic [63:0]   ch2_req_data,
  output logic [7:0]    ch2_req_mask,
  input  logic          ch2_rsp_valid,
  output logic          ch2_rsp_ready,
  input  logic [9:0]    ch2_rsp_tag,
  input  logic [63:0]   ch2_rsp_data,

  // CHANNEL 3
  output logic          ch3_req_valid,
  input  logic          ch3_req_ready,
  output logic          ch3_req_store,
  output logic [9:0]    ch3_req_tag,
  output logic [39:0]   ch3_req_addr,
  output logic [63:0]   ch3_req_data,
  output logic [7:0]    ch3_req_mask,
  input  logic          ch3_rsp_valid,
  output logic          ch3_rsp_ready,
  input  logic [9:0]    ch3_rsp_tag,
  input  logic [63:0]   ch3_rsp_data,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

  localparam int INGRESS_DEPTH = 2;

  // RESET SYNCHRONIZERS
  logic core_reset_n;
  logic core_reset;
  logic apb_reset_n;
  logic apb_reset;

  mou_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n)
  );

  mou_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .reset_n_out (apb_reset_n)
  );

  assign core_reset = ~core_reset_n;
  assign apb_reset = ~apb_reset_n;

  // SCAN
  // Tied low until the chains are stitched after placement.
  assign scan_out = 33'd0;

  // CONFIGURATION
  logic [5:0] interleave;
  logic       interleave_pending;
  logic       config_valid;
  logic       accept_enable;

  assign accept_enable = config_valid & ~interleave_pending;

  // REQUEST PORTS
  logic [7:0]       request_valid;
  logic [7:0]       request_ready;
  logic [7:0]       request_store;
  logic [7:0][39:0] request_addr;
  logic [7:0][63:0] request_data;
  logic [7:0][7:0]  request_mask;
  logic [7:0]       request_wait_en;
  logic [7:0][7:0]  request_wait_token;
  logic [7:0]       request_rel_en;
  logic [7:0][7:0]  request_rel_token;

  assign request_valid = {req7_valid, req6_valid, req5_valid, req4_valid, req3_valid, req2_valid, req1_valid, req0_valid};
  assign request_store = {req7_store, req6_store, req5_store, req4_store, req3_store, req2_store, req1_store, req0_store};
  assign request_addr = {req7_addr, req6_addr, req5_addr, req4_addr, req3_addr, req2_addr, req1_addr, req0_addr};
  assign request_data = {req7_data, req6_data, req5_data, req4_data, req3_data, req2_data, req1_data, req0_data};
  assign request_mask = {req7_mask, req6_mask, req5_mask, req4_mask, req3_mask, req2_mask, req1_mask, req0_mask};
  assign request_wait_en = {req7_wait_en, req6_wait_en, req5_wait_en, req4_wait_en, req3_wait_en, req2_wait_en, req1_wait_en, req0_wait_en};
  assign request_wait_token = {req7_wait_token, req6_wait_token, req5_wait_token, req4_wait_token, req3_wait_token, req2_wait_token, req1_wait_token, req0_wait_token};
  assign request_rel_en = {req7_rel_en, req6_rel_en, req5_rel_en, req4_rel_en, req3_rel_en, req2_rel_en, req1_rel_en, req0_rel_en};
  assign request_rel_token = {req7_rel_token, req6_rel_token, req5_rel_token, req4_rel_token, req3_rel_token, req2_rel_token, req1_rel_token, req0_rel_token};

  assign {req7_ready, req6_ready, req5_ready, req4_ready, req3_ready, req2_ready, req1_ready, req0_ready} = request_ready;

  // INGRESS QUEUES
  logic [7:0]       head_valid;
  logic [7:0]       head_store;
  logic [7:0][39:0] head_addr;
  logic [7:0][63:0] head_data;
  logic [7:0][7:0]  head_mask;
  logic [7:0]       head_wait_en;
  logic [7:0][7:0]  head_wait_token;
  logic [7:0]       head_rel_en;
  logic [7:0][7:0]  head_rel_token;
  logic [7:0][1:0]  head_channel;
  logic [7:0][7:0]  next_wait_token;
  logic [7:0]       pop;
  logic [7:0]       ingress_empty;

  for (genvar port = 0; port < 8; port++) begin : g_ingress
    mou_ingress #(
      .DEPTH (INGRESS_DEPTH)
    ) u_ingress (
      .clk             (clk),
      .reset           (core_reset),
      .scan_en         (scan_en),
      .accept_enable   (accept_enable),
      .interleave      (interleave),
      .req_valid       (request_valid[port]),
      .req_ready       (request_ready[port]),
      .req_store       (request_store[port]),
      .req_addr        (request_addr[port]),
      .req_data        (request_data[port]),
      .req_mask        (request_mask[port]),
      .req_wait_en     (request_wait_en[port]),
      .req_wait_token  (request_wait_token[port]),
      .req_rel_en      (request_rel_en[port]),
      .req_rel_token   (request_rel_token[port]),
      .pop             (pop[port]),
      .head_valid      (head_valid[port]),
      .head_store      (head_store[port]),
      .head_addr       (head_addr[port]),
      .head_data       (head_data[port]),
      .head_mask       (head_mask[port]),
      .head_wait_en    (head_wait_en[port]),
      .head_wait_token (head_wait_token[port]),
      .head_rel_en     (head_rel_en[port]),
      .head_rel_token  (head_rel_token[port]),
      .head_channel    (head_channel[port]),
      .next_wait_token (next_wait_token[port]),
      .empty           (ingress_empty[port])
    );
  end

  // TOKEN SCOREBOARD
  logic [255:0]     present;
  logic [7:0]       consume_valid;
  logic [7:0][7:0]  consume_id;
  logic [1:0]       message_valid;
  logic [1:0][7:0]  message_id;
  logic [3:0]       release_valid;
  logic [3:0][7:0]  release_id;
  logic [1:0]       token_ready;
  logic [1:0]       token_message_count;
  logic [2:0]       token_error_count;

  mou_scoreboard u_scoreboard (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .token_enable        (config_valid),
    .token_valid         ({tok1_valid, tok0_valid}),
    .token_id            ({tok1_id, tok0_id}),
    .tok_ready           (token_ready),
    .release_valid       (release_valid),
    .release_id          (release_id),
    .consume_valid       (consume_valid),
    .consume_id          (consume_id),
    .present             (present),
    .message_valid       (message_valid),
    .message_id          (message_id),
    .token_message_count (token_message_count),
    .token_error_count   (token_error_count)
  );

  assign tok0_ready = token_ready[0];
  assign tok1_ready = token_ready[1];

  // ISSUE
  logic [3:0]       bank_free_valid;
  logic [3:0][6:0]  bank_free_slot;
  logic [3:0]       bank_alloc_valid;
  logic [3:0][6:0]  bank_alloc_slot;
  logic [3:0][14:0] bank_alloc_entry;
  logic [7:0]       reorder_free_valid;
  logic [7:0][6:0]  reorder_free_slot;
  logic [7:0]       reorder_alloc;
  logic             channel_buffers_empty;
  logic [2:0]       issued_count;
  logic [2:0]       loads_issued_count;
  logic [2:0]       mask_error_count;

  mou_issue u_issue (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .head_valid            (head_valid),
    .head_store            (head_store),
    .head_addr             (head_addr),
    .head_data             (head_data),
    .head_mask             (head_mask),
    .head_wait_en          (head_wait_en),
    .head_wait_token       (head_wait_token),
    .head_rel_en           (head_rel_en),
    .head_rel_token        (head_rel_token),
    .head_channel          (head_channel),
    .next_wait_token       (next_wait_token),
    .pop                   (pop),
    .present               (present),
    .message_valid         (message_valid),
    .message_id            (message_id),
    .consume_valid         (consume_valid),
    .consume_id            (consume_id),
    .release_valid         (release_valid),
    .release_id            (release_id),
    .bank_free_valid       (bank_free_valid),
    .bank_free_slot        (bank_free_slot),
    .bank_alloc_valid      (bank_alloc_valid),
    .bank_alloc_slot       (bank_alloc_slot),
    .bank_alloc_entry      (bank_alloc_entry),
    .reorder_free_valid    (reorder_free_valid),
    .reorder_free_slot     (reorder_free_slot),
    .reorder_alloc         (reorder_alloc),
    .ch0_req_valid         (ch0_req_valid),
    .ch0_req_ready         (ch0_req_ready),
    .ch0_req_store         (ch0_req_store),
    .ch0_req_tag           (ch0_req_tag),
    .ch0_req_addr          (ch0_req_addr),
    .ch0_req_data          (ch0_req_data),
    .ch0_req_mask          (ch0_req_mask),
    .ch1_req_valid         (ch1_req_valid),
    .ch1_req_ready         (ch1_req_ready),
    .ch1_req_store         (ch1_req_store),
    .ch1_req_tag           (ch1_req_tag),
    .ch1_req_addr          (ch1_req_addr),
    .ch1_req_data          (ch1_req_data),
    .ch1_req_mask          (ch1_req_mask),
    .ch2_req_valid         (ch2_req_valid),
    .ch2_req_ready         (ch2_req_ready),
    .ch2_req_store         (ch2_req_store),
    .ch2_req_tag           (ch2_req_tag),
    .ch2_req_addr          (ch2_req_addr),
    .ch2_req_data          (ch2_req_data),
    .ch2_req_mask          (ch2_req_mask),
    .ch3_req_valid         (ch3_req_valid),
    .ch3_req_ready         (ch3_req_ready),
    .ch3_req_store         (ch3_req_store),
    .ch3_req_tag           (ch3_req_tag),
    .ch3_req_addr          (ch3_req_addr),
    .ch3_req_data          (ch3_req_data),
    .ch3_req_mask          (ch3_req_mask),
    .channel_buffers_empty (channel_buffers_empty),
    .issued_count          (issued_count),
    .loads_issued_count    (loads_issued_count),
    .mask_error_count      (mask_error_count)
  );

  // COMPLETION BANKS
  logic [3:0]       offer_valid;
  logic [3:0][6:0]  offer_slot;
  logic [3:0][14:0] offer_entry;
  logic [3:0]       lookup_valid;
  logic [3:0][9:0]  lookup_tag;
  logic [3:0]       lookup_hit;
  logic [3:0][14:0] lookup_entry;
  logic             banks_empty;

  mou_completion u_completion (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .alloc_valid  (bank_alloc_valid),
    .alloc_slot   (bank_alloc_slot),
    .alloc_entry  (bank_alloc_entry),
    .free_valid   (bank_free_valid),
    .free_slot    (bank_free_slot),
    .offer_valid  (offer_valid),
    .offer_slot   (offer_slot),
    .offer_entry  (offer_entry),
    .lookup_valid (lookup_valid),
    .lookup_tag   (lookup_tag),
    .lookup_hit   (lookup_hit),
    .lookup_entry (lookup_entry),
    .banks_empty  (banks_empty)
  );

  // RESPONSE LANES
  logic [3:0]       pool_accept_enable;
  logic [3:0]       pool_head_accept_enable;
  logic [3:0]       lane_ready;
  logic [7:0][6:0]  head_slot;
  logic [7:0]       head_moved;
  logic [3:0][2:0]  align_queue;
  logic [3:0]       align_valid;
  logic [3:0]       result_valid;
  logic [3:0]       result_head;
  logic [3:0][2:0]  result_queue;
  logic [3:0][6:0]  result_slot;
  logic [3:0][63:0] result_data;
  logic [3:0]       response_error;

  mou_response u_response0 (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .ch_rsp_valid   (ch0_rsp_valid),
    .ch_rsp_ready   (ch0_rsp_ready),
    .ch_rsp_tag     (ch0_rsp_tag),
    .ch_rsp_data    (ch0_rsp_data),
    .accept_enable  (pool_accept_enable[0]),
    .head_accept    (pool_head_accept_enable[0]),
    .offer_valid    (offer_valid[0]),
    .offer_slot     (offer_slot[0]),
    .offer_entry    (offer_entry[0]),
    .lookup_valid   (lookup_valid[0]),
    .lookup_tag     (lookup_tag[0]),
    .lookup_hit     (lookup_hit[0]),
    .lookup_entry   (lookup_entry[0]),
    .head_slot      (head_slot),
    .head_moved     (head_moved),
    .align_valid    (align_valid[0]),
    .align_queue    (align_queue[0]),
    .result_valid   (result_valid[0]),
    .result_head    (result_head[0]),
    .result_queue   (result_queue[0]),
    .result_slot    (result_slot[0]),
    .result_data    (result_data[0]),
    .response_error (response_error[0])
  );

  mou_response u_response1 (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .ch_rsp_valid   (ch1_rsp_valid),
    .ch_rsp_ready   (ch1_rsp_ready),
    .ch_rsp_tag     (ch1_rsp_tag),
    .ch_rsp_data    (ch1_rsp_data),
    .accept_enable  (pool_accept_enable[1]),
    .head_accept    (pool_head_accept_enable[1]),
    .offer_valid    (offer_valid[1]),
    .offer_slot     (offer_slot[1]),
    .offer_entry    (offer_entry[1]),
    .lookup_valid   (lookup_valid[1]),
    .lookup_tag     (lookup_tag[1]),
    .lookup_hit     (lookup_hit[1]),
    .lookup_entry   (lookup_entry[1]),
    .head_slot      (head_slot),
    .head_moved     (head_moved),
    .align_valid    (align_valid[1]),
    .align_queue    (align_queue[1]),
    .result_valid   (result_valid[1]),
    .result_head    (result_head[1]),
    .result_queue   (result_queue[1]),
    .result_slot    (result_slot[1]),
    .result_data    (result_data[1]),
    .response_error (response_error[1])
  );

  mou_response u_response2 (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .ch_rsp_valid   (ch2_rsp_valid),
    .ch_rsp_ready   (ch2_rsp_ready),
    .ch_rsp_tag     (ch2_rsp_tag),
    .ch_rsp_data    (ch2_rsp_data),
    .accept_enable  (pool_accept_enable[2]),
    .head_accept    (pool_head_accept_enable[2]),
    .offer_valid    (offer_valid[2]),
    .offer_slot     (offer_slot[2]),
    .offer_entry    (offer_entry[2]),
    .lookup_valid   (lookup_valid[2]),
    .lookup_tag     (lookup_tag[2]),
    .lookup_hit     (lookup_hit[2]),
    .lookup_entry   (lookup_entry[2]),
    .head_slot      (head_slot),
    .head_moved     (head_moved),
    .align_valid    (align_valid[2]),
    .align_queue    (align_queue[2]),
    .result_valid   (result_valid[2]),
    .result_head    (result_head[2]),
    .result_queue   (result_queue[2]),
    .result_slot    (result_slot[2]),
    .result_data    (result_data[2]),
    .response_error (response_error[2])
  );

  mou_response u_response3 (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .ch_rsp_valid   (ch3_rsp_valid),
    .ch_rsp_ready   (ch3_rsp_ready),
    .ch_rsp_tag     (ch3_rsp_tag),
    .ch_rsp_data    (ch3_rsp_data),
    .accept_enable  (pool_accept_enable[3]),
    .head_accept    (pool_head_accept_enable[3]),
    .offer_valid    (offer_valid[3]),
    .offer_slot     (offer_slot[3]),
    .offer_entry    (offer_entry[3]),
    .lookup_valid   (lookup_valid[3]),
    .lookup_tag     (lookup_tag[3]),
    .lookup_hit     (lookup_hit[3]),
    .lookup_entry   (lookup_entry[3]),
    .head_slot      (head_slot),
    .head_moved     (head_moved),
    .align_valid    (align_valid[3]),
    .align_queue    (align_queue[3]),
    .result_valid   (result_valid[3]),
    .result_head    (result_head[3]),
    .result_queue   (result_queue[3]),
    .result_slot    (result_slot[3]),
    .result_data    (result_data[3]),
    .response_error (response_error[3])
  );

  assign lane_ready = {ch3_rsp_ready, ch2_rsp_ready, ch1_rsp_ready, ch0_rsp_ready};

  // WRITE POOL
  logic [7:0]       write_valid;
  logic [7:0][6:0]  write_slot;
  logic [7:0][63:0] write_data;
  logic [7:0]       delivered;
  logic [3:0]       response_count;
  logic [2:0]       response_error_count;

  mou_write_pool u_write_pool (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .offer_valid          ({ch3_rsp_valid, ch2_rsp_valid, ch1_rsp_valid, ch0_rsp_valid}),
    .lookup_valid         (lookup_valid),
    .align_valid          (align_valid),
    .align_hit            (lookup_hit),
    .align_queue          (align_queue),
    .lane_ready           (lane_ready),
    .accept_enable        (pool_accept_enable),
    .head_accept_enable   (pool_head_accept_enable),
    .result_valid         (result_valid),
    .result_head          (result_head),
    .result_queue         (result_queue),
    .result_slot          (result_slot),
    .result_data          (result_data),
    .head_slot            (head_slot),
    .head_moved           (head_moved),
    .write_valid          (write_valid),
    .write_slot           (write_slot),
    .write_data           (write_data),
    .delivered            (delivered),
    .response_error       (response_error),
    .response_count       (response_count),
    .response_error_count (response_error_count)
  );

  // REORDER BUFFERS
  mou_reorder u_reorder0 (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .alloc       (reorder_alloc[0]),
    .free_valid  (reorder_free_valid[0]),
    .free_slot   (reorder_free_slot[0]),
    .write_valid (write_valid[0]),
    .write_slot  (write_slot[0]),
    .write_data  (write_data[0]),
    .head_slot   (head_slot[0]),
    .head_moved  (head_moved[0]),
    .rsp_valid   (rsp0_valid),
    .rsp_ready   (rsp0_ready),
    .rsp_data    (rsp0_data),
    .delivered   (delivered[0])
  );

  mou_reorder u_reorder1 (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .alloc       (reorder_alloc[1]),
    .free_valid  (reorder_free_valid[1]),
    .free_slot   (reorder_free_slot[1]),
    .write_valid (write_valid[1]),
    .write_slot  (write_slot[1]),
    .write_data  (write_data[1]),
    .head_slot   (head_slot[1]),
    .head_moved  (head_moved[1]),
    .rsp_valid   (rsp1_valid),
    .rsp_ready   (rsp1_ready),
    .rsp_data    (rsp1_data),
    .delivered   (delivered[1])
  );

  mou_reorder u_reorder2 (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .alloc       (reorder_alloc[2]),
    .free_valid  (reorder_free_valid[2]),
    .free_slot   (reorder_free_slot[2]),
    .write_valid (write_valid[2]),
    .write_slot  (write_slot[2]),
    .write_data  (write_data[2]),
    .head_slot   (head_slot[2]),
    .head_moved  (head_moved[2]),
    .rsp_valid   (rsp2_valid),
    .rsp_ready   (rsp2_ready),
    .rsp_data    (rsp2_data),
    .delivered   (delivered[2])
  );

  mou_reorder u_reorder3 (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .alloc       (reorder_alloc[3]),
    .free_valid  (reorder_free_valid[3]),
    .free_slot   (reorder_free_slot[3]),
    .write_valid (write_valid[3]),
    .write_slot  (write_slot[3]),
    .write_data  (write_data[3]),
    .head_slot   (head_slot[3]),
    .head_moved  (head_moved[3]),
    .rsp_valid   (rsp3_valid),
    .rsp_ready   (rsp3_ready),
    .rsp_data    (rsp3_data),
    .delivered   (delivered[3])
  );

  mou_reorder u_reorder4 (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .alloc       (reorder_alloc[4]),
    .free_valid  (reorder_free_valid[4]),
    .free_slot   (reorder_free_slot[4]),
    .write_valid (write_valid[4]),
    .write_slot  (write_slot[4]),
    .write_data  (write_data[4]),
    .head_slot   (head_slot[4]),
    .head_moved  (head_moved[4]),
    .rsp_valid   (rsp4_valid),
    .rsp_ready   (rsp4_ready),
    .rsp_data    (rsp4_data),
    .delivered   (delivered[4])
  );

  mou_reorder u_reorder5 (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .alloc       (reorder_alloc[5]),
    .free_valid  (reorder_free_valid[5]),
    .free_slot   (reorder_free_slot[5]),
    .write_valid (write_valid[5]),
    .write_slot  (write_slot[5]),
    .write_data  (write_data[5]),
    .head_slot   (head_slot[5]),
    .head_moved  (head_moved[5]),
    .rsp_valid   (rsp5_valid),
    .rsp_ready   (rsp5_ready),
    .rsp_data    (rsp5_data),
    .delivered   (delivered[5])
  );

  mou_reorder u_reorder6 (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .alloc       (reorder_alloc[6]),
    .free_valid  (reorder_free_valid[6]),
    .free_slot   (reorder_free_slot[6]),
    .write_valid (write_valid[6]),
    .write_slot  (write_slot[6]),
    .write_data  (write_data[6]),
    .head_slot   (head_slot[6]),
    .head_moved  (head_moved[6]),
    .rsp_valid   (rsp6_valid),
    .rsp_ready   (rsp6_ready),
    .rsp_data    (rsp6_data),
    .delivered   (delivered[6])
  );

  mou_reorder u_reorder7 (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .alloc       (reorder_alloc[7]),
    .free_valid  (reorder_free_valid[7]),
    .free_slot   (reorder_free_slot[7]),
    .write_valid (write_valid[7]),
    .write_slot  (write_slot[7]),
    .write_data  (write_data[7]),
    .head_slot   (head_slot[7]),
    .head_moved  (head_moved[7]),
    .rsp_valid   (rsp7_valid),
    .rsp_ready   (rsp7_ready),
    .rsp_data    (rsp7_data),
    .delivered   (delivered[7])
  );

  // FILL BUS
  mou_fill u_fill (
    .clk      (clk),
    .fill_in  (fill_in),
    .fill_out (fill_out)
  );

  // APB AND CROSSINGS
  logic             unit_empty;
  logic [6:0][31:0] counter_values;
  logic [2:0]       error_status;
  logic [2:0]       error_clear;

  assign unit_empty = (&ingress_empty) & channel_buffers_empty & banks_empty;

  mou_apb u_apb (
    .clk                (clk),
    .reset              (core_reset),
    .pclk               (pclk),
    .apb_reset          (apb_reset),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .unit_empty         (unit_empty),
    .counter_values     (counter_values),
    .error_status       (error_status),
    .error_clear        (error_clear),
    .interleave         (interleave),
    .interleave_pending (interleave_pending),
    .config_valid       (config_valid)
  );

  // EVENT COUNTERS
  mou_counters u_counters (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .issued_count         (issued_count),
    .loads_issued_count   (loads_issued_count),
    .response_count       (response_count),
    .token_message_count  (token_message_count),
    .token_error_count    (token_error_count),
    .response_error_count (response_error_count),
    .mask_error_count     (mask_error_count),
    .error_clear          (error_clear),
    .counter_values       (counter_values),
    .error_status         (error_status)
  );

endmodule
