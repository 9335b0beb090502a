// APB registers and every crossing between the pclk and clk domains.
module mou_apb (
  input  logic             clk,
  input  logic             reset,
  input  logic             pclk,
  input  logic             apb_reset,
  input  logic             scan_en,

  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  input  logic             unit_empty,
  input  logic [6:0][31:0] counter_values,   // ISSUED to MASK_ERRORS in address order
  input  logic [2:0]       error_status,     // mask, response, token
  output logic [2:0]       error_clear,
  output logic [5:0]       interleave,
  output logic             interleave_pending,
  output logic             config_valid
);

  localparam logic [31:0] ID_VALUE = 32'h4D4F_5501;
  localparam logic [5:0] INTERLEAVE_RESET = 6'd6;

  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_CONFIG = 2'd1;
  localparam logic [1:0] COMMAND_CLEAR = 2'd2;

  localparam logic [3:0] INDEX_INTERLEAVE = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;

  // The handshake is four-phase on levels, not toggles, so that a reset of
  // one side alone can never be read as a new command. A reset only forces
  // its own level to 0, which drops a command not yet taken or repeats the
  // one still in flight. The command word and the snapshot have no reset, so
  // neither can change while the other side samples it.

  // PCLK: APB ACCESS CAPTURE
  logic        access_setup;
  logic        access_clk;
  logic        access;
  logic [11:0] access_address;
  logic        access_write;
  logic [31:0] access_data;

  assign access_setup = apb_psel & ~apb_penable;

  mou_clock_gate u_access_gate (
    .clk       (pclk),
    .enable    (access_setup),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= apb_paddr;
    access_write <= apb_pwrite;
    access_data <= apb_pwdata;
  end

  // PCLK: ADDRESS DECODE
  logic       select_id;
  logic       select_interleave;
  logic       select_status;
  logic       select_counter;
  logic       interleave_legal;
  logic       access_to_core;
  logic       access_error;
  logic [1:0] access_command;
  logic [5:0] access_argument;
  logic [31:0] local_read_data;

  assign select_id = access_address == 12'h000;
  assign select_interleave = access_address == 12'h004;
  assign select_status = access_address == 12'h008;
  assign select_counter = access_address[11:6] == 6'd0 && access_address[1:0] == 2'd0 && access_address[5:2] >= 4'd4 && access_address[5:2] <= 4'd10;
  assign interleave_legal = access_data >= 32'd3 && access_data <= 32'd38;

  assign access_to_core = access_write ? (select_status | (select_interleave & interleave_legal)) : (select_status | select_counter);
  assign access_error = access_write ? ~access_to_core : ~(access_to_core | select_id | select_interleave);

  always_comb begin
    if (!access_write) begin
      access_command = COMMAND_READ;
      access_argument = {2'd0, access_address[5:2]};
    end else if (select_interleave) begin
      access_command = COMMAND_CONFIG;
      access_argument = access_data[5:0];
    end else begin
      access_command = COMMAND_CLEAR;
      access_argument = {3'd0, access_data[6:4]};
    end
  end

  // PCLK: HANDSHAKE CONTROL
  logic       request;
  logic       acknowledge_synced;
  logic       config_request_synced;
  logic       reload_pending;
  logic       reload_finish;
  logic       transfer_access;
  logic       transfer_read;
  logic [5:0] interleave_copy;
  logic       handshake_idle;
  logic       start_reload;
  logic       start_resend;
  logic       start_access;
  logic       start;
  logic       capture;
  logic       finish_local;
  logic       finish_config_write;

  assign handshake_idle = ~apb_reset & ~request & ~acknowledge_synced;

  // No reload starts in the cycle of reload_finish. A core reset just after
  // the answer can leave the handshake idle there, and a second reload would
  // then replace the copy with the core's reset value.
  assign start_reload = handshake_idle & reload_pending & ~reload_finish;
  assign start_resend = handshake_idle & ~reload_pending & config_request_synced;
  assign start_access = handshake_idle & ~reload_pending & ~config_request_synced & access & access_to_core;
  assign start = start_reload | start_resend | start_access;
  assign capture = request & acknowledge_synced;
  assign finish_local = access & ~access_to_core & ~reload_pending;
  assign finish_config_write = capture & transfer_access & access_write & select_interleave;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
      transfer_access <= 1'b0;
      transfer_read <= 1'b0;
      reload_pending <= 1'b1;
      reload_finish <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
        transfer_access <= start_access;
        transfer_read <= start_reload | (start_access & ~access_write);
      end else if (capture) begin
        request <= 1'b0;
      end

      reload_finish <= capture & ~transfer_access & transfer_read;
      if (reload_finish) begin
        reload_pending <= 1'b0;
      end
    end
  end

  // PCLK: COMMAND WORD
  logic       command_word_clk;
  logic [7:0] command_word;
  logic [7:0] command_word_next;

  always_comb begin
    if (start_reload) begin
      command_word_next = {COMMAND_READ, 2'd0, INDEX_INTERLEAVE};
    end else if (start_resend) begin
      command_word_next = {COMMAND_CONFIG, interleave_copy};
    end else begin
      command_word_next = {access_command, access_argument};
    end
  end

  mou_clock_gate u_command_word_gate (
    .clk       (pclk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (command_word_clk)
  );

  always_ff @(posedge command_word_clk) begin
    command_word <= command_word_next;
  end

  // PCLK: INTERLEAVE COPY
  logic interleave_copy_enable;
  logic interleave_copy_clk;

  assign interleave_copy_enable = apb_reset | reload_finish | finish_config_write;

  mou_clock_gate u_interleave_copy_gate (
    .clk       (pclk),
    .enable    (interleave_copy_enable),
    .scan_en   (scan_en),
    .gated_clk (interleave_copy_clk)
  );

  always_ff @(posedge interleave_copy_clk) begin
    if (apb_reset) begin
      interleave_copy <= INTERLEAVE_RESET;
    end else if (reload_finish) begin
      interleave_copy <= apb_prdata[5:0];
    end else begin
      interleave_copy <= access_data[5:0];
    end
  end

  // PCLK: APB RESPONSE
  logic        snapshot_capture;
  logic        read_data_enable;
  logic        read_data_clk;
  logic [31:0] snapshot;

  always_comb begin
    if (access_write) begin
      local_read_data = 32'd0;
    end else if (select_id) begin
      local_read_data = ID_VALUE;
    end else if (select_interleave) begin
      local_read_data = {26'd0, interleave_copy};
    end else begin
      local_read_data = 32'd0;
    end
  end

  assign snapshot_capture = capture & transfer_read;
  assign read_data_enable = apb_reset | snapshot_capture | finish_local;

  mou_clock_gate u_read_data_gate (
    .clk       (pclk),
    .enable    (read_data_enable),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (apb_reset) begin
      apb_prdata <= 32'd0;
    end else if (snapshot_capture) begin
      apb_prdata <= snapshot;
    end else begin
      apb_prdata <= local_read_data;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= finish_local | (capture & transfer_access);
      apb_pslverr <= finish_local & access_error;
    end
  end

  // An access is kept through reset while psel stays high, because the logic
  // leaves reset two edges after presetn rises and a master may start an
  // access in between.
  always_ff @(posedge pclk) begin
    if (access_setup) begin
      access <= 1'b1;
    end else if ((apb_reset & ~apb_psel) | finish_local | (capture & transfer_access)) begin
      access <= 1'b0;
    end
  end

  // PCLK: SYNCHRONIZERS FROM CLK
  logic acknowledge;
  logic config_request;

  mou_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  mou_sync #(.WIDTH(1)) u_config_request_sync (
    .clk (pclk),
    .d   (config_request),
    .q   (config_request_synced)
  );

  // CLK: SYNCHRONIZER FROM PCLK
  logic request_synced;

  mou_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // CLK: COMMAND CAPTURE
  logic       accept;
  logic       command_clk;
  logic [7:0] command;
  logic       command_valid;
  logic [1:0] command_kind;
  logic [5:0] command_argument;

  assign accept = request_synced & ~acknowledge & ~command_valid & ~reset;
  assign command_kind = command[7:6];
  assign command_argument = command[5:0];

  mou_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= command_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      command_valid <= accept;
      if (command_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // CLK: CONFIGURATION
  logic       config_write;
  logic       interleave_apply;
  logic       received_clk;
  logic       received_enable;
  logic       interleave_clk;
  logic       interleave_enable;
  logic [5:0] interleave_received;

  assign config_write = command_valid & command_kind == COMMAND_CONFIG;
  assign interleave_apply = interleave_pending & unit_empty;
  assign received_enable = reset | config_write;
  assign interleave_enable = reset | interleave_apply;

  mou_clock_gate u_received_gate (
    .clk       (clk),
    .enable    (received_enable),
    .scan_en   (scan_en),
    .gated_clk (received_clk)
  );

  always_ff @(posedge received_clk) begin
    if (reset) begin
      interleave_received <= INTERLEAVE_RESET;
    end else begin
      interleave_received <= command_argument;
    end
  end

  mou_clock_gate u_interleave_gate (
    .clk       (clk),
    .enable    (interleave_enable),
    .scan_en   (scan_en),
    .gated_clk (interleave_clk)
  );

  always_ff @(posedge interleave_clk) begin
    if (reset) begin
      interleave <= INTERLEAVE_RESET;
    end else begin
      interleave <= interleave_received;
    end
  end

  // A write that arrives in the cycle of an apply stays pending, because the
  // apply takes the previous value.
  always_ff @(posedge clk) begin
    if (reset) begin
      interleave_pending <= 1'b0;
      config_valid <= 1'b0;
      config_request <= 1'b1;
    end else begin
      if (config_write) begin
        interleave_pending <= 1'b1;
      end else if (interleave_apply) begin
        interleave_pending <= 1'b0;
      end

      if (interleave_apply) begin
        config_valid <= 1'b1;
      end

      if (config_write) begin
        config_request <= 1'b0;
      end
    end
  end

  // CLK: STICKY BIT CLEAR
  always_ff @(posedge clk) begin
    if (reset) begin
      error_clear <= 3'd0;
    end else if (command_valid && command_kind == COMMAND_CLEAR) begin
      error_clear <= command_argument[2:0];
    end else begin
      error_clear <= 3'd0;
    end
  end

  // CLK: READ SNAPSHOT
  logic        snapshot_load;
  logic        snapshot_clk;
  logic [31:0] snapshot_next;
  logic [31:0] status_word;

  assign status_word = {25'd0, error_status, 2'd0, config_valid, interleave_pending};
  assign snapshot_load = command_valid & command_kind == COMMAND_READ;

  always_comb begin
    case (command_argument[3:0])
      INDEX_INTERLEAVE: snapshot_next = {26'd0, interleave_received};
      INDEX_STATUS: snapshot_next = status_word;
      4'd4: snapshot_next = counter_values[0];
      4'd5: snapshot_next = counter_values[1];
      4'd6: snapshot_next = counter_values[2];
      4'd7: snapshot_next = counter_values[3];
      4'd8: snapshot_next = counter_values[4];
      4'd9: snapshot_next = counter_values[5];
      4'd10: snapshot_next = counter_values[6];
      default: snapshot_next = 32'd0;
    endcase
  end

  mou_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= snapshot_next;
  end

endmodule
