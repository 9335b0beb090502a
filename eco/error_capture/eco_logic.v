// Logic that the error capture change adds to the release 1.0 netlist.
module mou_error_capture_eco (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         apb_reset,

  // TOKEN ERRORS
  input  wire [5:0]   set_error_d,            // error_flags D
  input  wire [5:0]   error_flags_n,
  input  wire [15:0]  message_id_n,
  input  wire [31:0]  release_id_n,

  // RESPONSE ERRORS
  input  wire [3:0]   align_clk,
  input  wire [39:0]  lookup_tag_n,
  input  wire [3:0]   response_error_d,       // response_error D
  input  wire [3:0]   response_error_n,

  // MASK ERRORS
  input  wire [7:0]   launch_clk,
  input  wire [63:0]  head_mask_n,
  input  wire [31:0]  granted_n,
  input  wire [7:0]   launch_mask_error_n,

  // CORE SIDE OF THE REGISTER INTERFACE
  input  wire [7:0]   command_n,
  input  wire         command_valid_n,
  input  wire [31:0]  snapshot_d,
  output wire [31:0]  snapshot_d_new,

  // APB SIDE
  input  wire [11:0]  access_address_n,
  input  wire         access_write_n,
  input  wire         access_data_31_n,
  input  wire         access_n,
  input  wire         request_n,
  input  wire         acknowledge_synced_n,
  input  wire         reload_pending_n,
  input  wire         config_request_synced_n,
  input  wire         transfer_access_n,
  input  wire         transfer_read_n,
  input  wire         apb_psel,
  input  wire         request_d,
  input  wire         transfer_access_d,
  input  wire         transfer_read_d,
  input  wire [3:0]   command_word_d,
  input  wire         command_word_enable,
  input  wire         read_data_enable,
  input  wire         apb_pready_d,
  input  wire         apb_pslverr_d,
  input  wire         access_d,
  output wire         request_d_new,
  output wire         transfer_access_d_new,
  output wire         transfer_read_d_new,
  output wire [3:0]   command_word_d_new,
  output wire         command_word_enable_new,
  output wire         read_data_enable_new,
  output wire         apb_pready_d_new,
  output wire         apb_pslverr_d_new,
  output wire         access_d_new
);

  // TOKEN IDENTITY
  wire [5:0][7:0] set_id = {~release_id_n, ~message_id_n};
  reg  [7:0] error_id;
  reg  [7:0] error_id_next;
  integer k;

  always @(*) begin
    error_id_next = 8'd0;
    for (k = 5; k >= 0; k = k - 1)
      if (set_error_d[k]) error_id_next = set_id[k];
  end

  always @(posedge clk) error_id <= reset ? 8'd0 : error_id_next;

  // RESPONSE IDENTITY
  wire [3:0][9:0] lookup_tag = ~lookup_tag_n;
  reg  [3:0][9:0] align_tag;
  reg  [3:0][9:0] error_tag;
  genvar lane;

  for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
    always @(posedge align_clk[lane]) align_tag[lane] <= lookup_tag[lane];
    always @(posedge clk)
      error_tag[lane] <= (reset | ~response_error_d[lane]) ? 10'd0 : align_tag[lane];
  end

  // MASK IDENTITY
  wire [7:0][7:0] head_mask = ~head_mask_n;
  wire [3:0][7:0] granted = ~granted_n;
  wire [7:0] launch_mask_error = ~launch_mask_error_n;
  reg  [7:0][7:0] launch_mask;
  genvar port;

  for (port = 0; port < 8; port = port + 1) begin : g_port
    always @(posedge launch_clk[port]) launch_mask[port] <= head_mask[port];
  end

  // Channel selection as the channel buffers make it, west and east halves
  reg  [3:0] arriving_mask_error;
  reg  [3:0][2:0] arriving_queue;
  reg  [3:0][7:0] arriving_mask;
  reg        west_error;
  reg        east_error;
  integer c;
  integer p;

  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      west_error = 1'b0;
      east_error = 1'b0;
      arriving_queue[c] = 3'd0;
      arriving_mask[c] = 8'd0;
      for (p = 0; p < 4; p = p + 1) begin
        if (granted[c][p]) west_error = west_error | launch_mask_error[p];
        if (granted[c][p + 4]) east_error = east_error | launch_mask_error[p + 4];
      end
      for (p = 0; p < 8; p = p + 1)
        if (granted[c][p]) begin
          arriving_queue[c] = arriving_queue[c] | p[2:0];
          arriving_mask[c] = arriving_mask[c] | launch_mask[p];
        end
      arriving_mask_error[c] = |granted[c] & (|granted[c][7:4] ? east_error : west_error);
    end
  end

  reg  [1:0] first_mask_channel;

  always @(*) begin
    first_mask_channel = 2'd0;
    for (c = 3; c >= 0; c = c - 1)
      if (arriving_mask_error[c]) first_mask_channel = c[1:0];
  end

  wire mask_valid_next = |arriving_mask_error;
  wire [1:0] mask_channel_next = mask_valid_next ? first_mask_channel : 2'd0;
  wire [2:0] mask_queue_next = mask_valid_next ? arriving_queue[first_mask_channel] : 3'd0;
  wire [7:0] mask_value_next = mask_valid_next ? arriving_mask[first_mask_channel] : 8'd0;

  reg        mask_valid;
  reg  [1:0] mask_channel;
  reg  [2:0] mask_queue;
  reg  [7:0] mask_value;

  always @(posedge clk) begin
    mask_valid <= ~reset & mask_valid_next;
    mask_channel <= reset ? 2'd0 : mask_channel_next;
    mask_queue <= reset ? 3'd0 : mask_queue_next;
    mask_value <= reset ? 8'd0 : mask_value_next;
  end

  // CAPTURE REGISTER
  wire [7:0] command = ~command_n;
  wire command_valid = ~command_valid_n;
  reg  capture_clear;

  always @(posedge clk) capture_clear <= ~reset & command_valid & (command[7:6] == 2'd2) & command[3];

  wire [5:0] token_error = ~error_flags_n;
  wire [3:0] response_error = ~response_error_n;
  wire any_error = |token_error | |response_error | mask_valid;
  reg  valid;
  reg  [2:0] class_next;
  reg  [3:0] source_next;
  reg  [15:0] detail_next;

  always @(*) begin
    class_next = 3'd3;
    source_next = {2'd0, mask_channel};
    detail_next = {5'd0, mask_queue, mask_value};
    for (k = 3; k >= 0; k = k - 1)
      if (response_error[k]) begin
        class_next = 3'd2;
        source_next = k[3:0];
        detail_next = {~|error_tag[k][9:7], 5'd0, error_tag[k]};
      end
    for (k = 5; k >= 0; k = k - 1)
      if (token_error[k]) begin
        class_next = 3'd1;
        source_next = k[3:0];
        detail_next = {8'd0, error_id};
      end
  end

  always @(posedge clk) valid <= ~reset & ((valid & ~capture_clear) | any_error);

  wire fields_enable = reset | (any_error & (~valid | capture_clear));
  wire fields_clk;
  reg  [2:0] class_value;
  reg  [3:0] source_value;
  reg  [15:0] detail_value;

  ICGx1_ASAP7_75t_R u_fields_gate (.CLK(clk), .ENA(fields_enable), .SE(scan_en), .GCLK(fields_clk));

  always @(posedge fields_clk) begin
    class_value <= reset ? 3'd0 : class_next;
    source_value <= reset ? 4'd0 : source_next;
    detail_value <= reset ? 16'd0 : detail_next;
  end

  wire [31:0] capture_word = {valid, class_value, source_value, 8'd0, detail_value};

  // READ SNAPSHOT
  wire read_capture = command[3:0] == 4'd11;
  assign snapshot_d_new = snapshot_d | ({32{read_capture}} & capture_word);

  // APB DECODE
  // An access to 0x02C was a local error before. It is now a core access, so
  // each register whose next state depends on the decode takes its old input
  // outside such an access and the core-access value inside it.
  wire [11:0] access_address = ~access_address_n;
  wire access_write = ~access_write_n;
  wire access = ~access_n;
  wire request = ~request_n;
  wire acknowledge_synced = ~acknowledge_synced_n;
  wire reload_pending = ~reload_pending_n;
  wire config_request_synced = ~config_request_synced_n;
  wire transfer_access = ~transfer_access_n;
  wire transfer_read = ~transfer_read_n;
  wire select_capture = access_address == 12'h02C;
  wire handshake_idle = ~apb_reset & ~request & ~acknowledge_synced;
  wire capture = request & acknowledge_synced;
  wire start_capture = select_capture & access & handshake_idle & ~reload_pending & ~config_request_synced;
  wire finish_capture = select_capture & access & ~reload_pending;
  wire write_capture = select_capture & access_write & ~reload_pending & ~config_request_synced;

  assign request_d_new = request_d | start_capture;
  assign transfer_access_d_new = transfer_access_d | start_capture;
  assign transfer_read_d_new = start_capture ? ~access_write : transfer_read_d;
  assign command_word_d_new = write_capture ? {~access_data_31_n, 3'd0} : command_word_d;
  assign command_word_enable_new = command_word_enable | start_capture;
  assign read_data_enable_new = finish_capture ? (apb_reset | (capture & transfer_read)) : read_data_enable;
  assign apb_pready_d_new = finish_capture ? (~apb_reset & capture & transfer_access) : apb_pready_d;
  assign apb_pslverr_d_new = apb_pslverr_d & ~select_capture;
  assign access_d_new = access_d | (finish_capture & ~((apb_reset & ~apb_psel) | (capture & transfer_access)));

endmodule
