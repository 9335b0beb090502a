// Self-checking testbench of the memory ordering unit.
module mou_tb;

  // SIZES AND REGISTER MAP
  localparam int PORTS = 8;
  localparam int CHANNELS = 4;
  localparam int TOKENS = 256;
  localparam int SLOTS = 128;
  localparam int OPS_MAX = 65536;
  localparam int HOT_WORDS = 12;
  localparam int COLD_WORDS = 32;
  localparam int HISTORY = 512;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_INTERLEAVE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_COUNTERS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4D4F_5501;
  localparam int INTERLEAVE_RESET = 6;
  localparam int TURNAROUND_LIMIT = 5;
  localparam int LATENCY_LIMIT = 7;
  localparam int STALL_LIMIT = 3;          // longest gap between results of a stream with the consumer ready
  localparam int TURN_LIMIT = 8;           // longest wait of a lane whose share takes turns with another for one queue
  localparam real RATE_LIMIT = 3.95;
  localparam int STATUS_PENDING = 0;
  localparam int STATUS_CONFIG_VALID = 1;
  localparam int STATUS_TOKEN_ERROR = 4;
  localparam int STATUS_RESPONSE_ERROR = 5;
  localparam int STATUS_MASK_ERROR = 6;
  localparam int COUNT_ISSUED = 0;
  localparam int COUNT_LOADS = 1;
  localparam int COUNT_RESPONSES = 2;
  localparam int COUNT_MESSAGES = 3;
  localparam int COUNT_TOKEN_ERRORS = 4;
  localparam int COUNT_RESPONSE_ERRORS = 5;
  localparam int COUNT_MASK_ERRORS = 6;
  localparam int COUNTERS = 7;
  string counter_name [COUNTERS] = '{"ISSUED", "LOADS_ISSUED", "RESPONSES", "TOKEN_MESSAGES",
                                      "TOKEN_ERRORS", "RESPONSE_ERRORS", "MASK_ERRORS"};

  // DUT PORTS
  // Every signal at the DUT is public, because the simulator does not see the bench class
  // reading and writing it and would otherwise optimise the connections away.
  logic clk /*verilator public_flat_rw*/ = 1'b0;
  logic pclk /*verilator public_flat_rw*/ = 1'b0;
  logic rst_n /*verilator public_flat_rw*/ = 1'b0;
  logic presetn /*verilator public_flat_rw*/ = 1'b0;
  logic scan_en /*verilator public_flat_rw*/ = 1'b0;
  logic [32:0] scan_in /*verilator public_flat_rw*/ = '0;
  wire [32:0] scan_out /*verilator public_flat_rw*/;
  logic [PORTS-1:0] req_valid /*verilator public_flat_rw*/ = '0;
  wire [PORTS-1:0] req_ready /*verilator public_flat_rw*/;
  logic [PORTS-1:0] req_store /*verilator public_flat_rw*/ = '0;
  logic [39:0] req_addr [PORTS] /*verilator public_flat_rw*/ = '{default: '0};
  logic [63:0] req_data [PORTS] /*verilator public_flat_rw*/ = '{default: '0};
  logic [7:0] req_mask [PORTS] /*verilator public_flat_rw*/ = '{default: '0};
  logic [PORTS-1:0] req_wait_en /*verilator public_flat_rw*/ = '0;
  logic [7:0] req_wait_token [PORTS] /*verilator public_flat_rw*/ = '{default: '0};
  logic [PORTS-1:0] req_rel_en /*verilator public_flat_rw*/ = '0;
  logic [7:0] req_rel_token [PORTS] /*verilator public_flat_rw*/ = '{default: '0};
  logic [1:0] tok_valid /*verilator public_flat_rw*/ = '0;
  wire [1:0] tok_ready /*verilator public_flat_rw*/;
  logic [7:0] tok_id [2] /*verilator public_flat_rw*/ = '{default: '0};
  wire [PORTS-1:0] rsp_valid /*verilator public_flat_rw*/;
  logic [PORTS-1:0] rsp_ready /*verilator public_flat_rw*/ = '0;
  wire [63:0] rsp_data [PORTS] /*verilator public_flat_rw*/;
  logic [575:0] fill_in /*verilator public_flat_rw*/ = '0;
  wire [575:0] fill_out /*verilator public_flat_rw*/;
  wire [CHANNELS-1:0] ch_req_valid /*verilator public_flat_rw*/;
  logic [CHANNELS-1:0] ch_req_ready /*verilator public_flat_rw*/ = '0;
  wire [CHANNELS-1:0] ch_req_store /*verilator public_flat_rw*/;
  wire [9:0] ch_req_tag [CHANNELS] /*verilator public_flat_rw*/;
  wire [39:0] ch_req_addr [CHANNELS] /*verilator public_flat_rw*/;
  wire [63:0] ch_req_data [CHANNELS] /*verilator public_flat_rw*/;
  wire [7:0] ch_req_mask [CHANNELS] /*verilator public_flat_rw*/;
  logic [CHANNELS-1:0] ch_rsp_valid /*verilator public_flat_rw*/ = '0;
  wire [CHANNELS-1:0] ch_rsp_ready /*verilator public_flat_rw*/;
  logic [9:0] ch_rsp_tag [CHANNELS] /*verilator public_flat_rw*/ = '{default: '0};
  logic [63:0] ch_rsp_data [CHANNELS] /*verilator public_flat_rw*/ = '{default: '0};
  logic apb_psel /*verilator public_flat_rw*/ = 1'b0;
  logic apb_penable /*verilator public_flat_rw*/ = 1'b0;
  logic apb_pwrite /*verilator public_flat_rw*/ = 1'b0;
  logic [11:0] apb_paddr /*verilator public_flat_rw*/ = '0;
  logic [31:0] apb_pwdata /*verilator public_flat_rw*/ = '0;
  wire [31:0] apb_prdata /*verilator public_flat_rw*/;
  wire apb_pready /*verilator public_flat_rw*/;
  wire apb_pslverr /*verilator public_flat_rw*/;
  mou dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(req_valid[0]), .req0_ready(req_ready[0]), .req0_store(req_store[0]), .req0_addr(req_addr[0]), .req0_data(req_data[0]),
    .req0_mask(req_mask[0]), .req0_wait_en(req_wait_en[0]), .req0_wait_token(req_wait_token[0]), .req0_rel_en(req_rel_en[0]), .req0_rel_token(req_rel_token[0]),
    .req1_valid(req_valid[1]), .req1_ready(req_ready[1]), .req1_store(req_store[1]), .req1_addr(req_addr[1]), .req1_data(req_data[1]),
    .req1_mask(req_mask[1]), .req1_wait_en(req_wait_en[1]), .req1_wait_token(req_wait_token[1]), .req1_rel_en(req_rel_en[1]), .req1_rel_token(req_rel_token[1]),
    .req2_valid(req_valid[2]), .req2_ready(req_ready[2]), .req2_store(req_store[2]), .req2_addr(req_addr[2]), .req2_data(req_data[2]),
    .req2_mask(req_mask[2]), .req2_wait_en(req_wait_en[2]), .req2_wait_token(req_wait_token[2]), .req2_rel_en(req_rel_en[2]), .req2_rel_token(req_rel_token[2]),
    .req3_valid(req_valid[3]), .req3_ready(req_ready[3]), .req3_store(req_store[3]), .req3_addr(req_addr[3]), .req3_data(req_data[3]),
    .req3_mask(req_mask[3]), .req3_wait_en(req_wait_en[3]), .req3_wait_token(req_wait_token[3]), .req3_rel_en(req_rel_en[3]), .req3_rel_token(req_rel_token[3]),
    .req4_valid(req_valid[4]), .req4_ready(req_ready[4]), .req4_store(req_store[4]), .req4_addr(req_addr[4]), .req4_data(req_data[4]),
    .req4_mask(req_mask[4]), .req4_wait_en(req_wait_en[4]), .req4_wait_token(req_wait_token[4]), .req4_rel_en(req_rel_en[4]), .req4_rel_token(req_rel_token[4]),
    .req5_valid(req_valid[5]), .req5_ready(req_ready[5]), .req5_store(req_store[5]), .req5_addr(req_addr[5]), .req5_data(req_data[5]),
    .req5_mask(req_mask[5]), .req5_wait_en(req_wait_en[5]), .req5_wait_token(req_wait_token[5]), .req5_rel_en(req_rel_en[5]), .req5_rel_token(req_rel_token[5]),
    .req6_valid(req_valid[6]), .req6_ready(req_ready[6]), .req6_store(req_store[6]), .req6_addr(req_addr[6]), .req6_data(req_data[6]),
    .req6_mask(req_mask[6]), .req6_wait_en(req_wait_en[6]), .req6_wait_token(req_wait_token[6]), .req6_rel_en(req_rel_en[6]), .req6_rel_token(req_rel_token[6]),
    .req7_valid(req_valid[7]), .req7_ready(req_ready[7]), .req7_store(req_store[7]), .req7_addr(req_addr[7]), .req7_data(req_data[7]),
    .req7_mask(req_mask[7]), .req7_wait_en(req_wait_en[7]), .req7_wait_token(req_wait_token[7]), .req7_rel_en(req_rel_en[7]), .req7_rel_token(req_rel_token[7]),
    .tok0_valid(tok_valid[0]), .tok0_ready(tok_ready[0]), .tok0_id(tok_id[0]),
    .tok1_valid(tok_valid[1]), .tok1_ready(tok_ready[1]), .tok1_id(tok_id[1]),
    .rsp0_valid(rsp_valid[0]), .rsp0_ready(rsp_ready[0]), .rsp0_data(rsp_data[0]),
    .rsp1_valid(rsp_valid[1]), .rsp1_ready(rsp_ready[1]), .rsp1_data(rsp_data[1]),
    .rsp2_valid(rsp_valid[2]), .rsp2_ready(rsp_ready[2]), .rsp2_data(rsp_data[2]),
    .rsp3_valid(rsp_valid[3]), .rsp3_ready(rsp_ready[3]), .rsp3_data(rsp_data[3]),
    .rsp4_valid(rsp_valid[4]), .rsp4_ready(rsp_ready[4]), .rsp4_data(rsp_data[4]),
    .rsp5_valid(rsp_valid[5]), .rsp5_ready(rsp_ready[5]), .rsp5_data(rsp_data[5]),
    .rsp6_valid(rsp_valid[6]), .rsp6_ready(rsp_ready[6]), .rsp6_data(rsp_data[6]),
    .rsp7_valid(rsp_valid[7]), .rsp7_ready(rsp_ready[7]), .rsp7_data(rsp_data[7]),
    .fill_in(fill_in), .fill_out(fill_out),
    .ch0_req_valid(ch_req_valid[0]), .ch0_req_ready(ch_req_ready[0]), .ch0_req_store(ch_req_store[0]), .ch0_req_tag(ch_req_tag[0]),
    .ch0_req_addr(ch_req_addr[0]), .ch0_req_data(ch_req_data[0]), .ch0_req_mask(ch_req_mask[0]),
    .ch0_rsp_valid(ch_rsp_valid[0]), .ch0_rsp_ready(ch_rsp_ready[0]), .ch0_rsp_tag(ch_rsp_tag[0]), .ch0_rsp_data(ch_rsp_data[0]),
    .ch1_req_valid(ch_req_valid[1]), .ch1_req_ready(ch_req_ready[1]), .ch1_req_store(ch_req_store[1]), .ch1_req_tag(ch_req_tag[1]),
    .ch1_req_addr(ch_req_addr[1]), .ch1_req_data(ch_req_data[1]), .ch1_req_mask(ch_req_mask[1]),
    .ch1_rsp_valid(ch_rsp_valid[1]), .ch1_rsp_ready(ch_rsp_ready[1]), .ch1_rsp_tag(ch_rsp_tag[1]), .ch1_rsp_data(ch_rsp_data[1]),
    .ch2_req_valid(ch_req_valid[2]), .ch2_req_ready(ch_req_ready[2]), .ch2_req_store(ch_req_store[2]), .ch2_req_tag(ch_req_tag[2]),
    .ch2_req_addr(ch_req_addr[2]), .ch2_req_data(ch_req_data[2]), .ch2_req_mask(ch_req_mask[2]),
    .ch2_rsp_valid(ch_rsp_valid[2]), .ch2_rsp_ready(ch_rsp_ready[2]), .ch2_rsp_tag(ch_rsp_tag[2]), .ch2_rsp_data(ch_rsp_data[2]),
    .ch3_req_valid(ch_req_valid[3]), .ch3_req_ready(ch_req_ready[3]), .ch3_req_store(ch_req_store[3]), .ch3_req_tag(ch_req_tag[3]),
    .ch3_req_addr(ch_req_addr[3]), .ch3_req_data(ch_req_data[3]), .ch3_req_mask(ch_req_mask[3]),
    .ch3_rsp_valid(ch_rsp_valid[3]), .ch3_rsp_ready(ch_rsp_ready[3]), .ch3_rsp_tag(ch_rsp_tag[3]), .ch3_rsp_data(ch_rsp_data[3]),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  // RUN SETTINGS
  string test_name = "random";
  int seed = 1;
  int interleave_start = INTERLEAVE_RESET;
  real clk_period_ns = 1.111;
  real watchdog_ns = 100000.0;
  int cycle = 0;
  int errors = 0;
  int last_progress = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  int pclk_edges = 0;
  int core_reset_cycle = 0;
  int interleave_now = INTERLEAVE_RESET;   // core copy as the bench expects it
  int apb_interleave = INTERLEAVE_RESET;   // register copy as the bench expects it
  bit transfer_started = 1'b0;
  int reset_release_pclk = 0;
  bit first_access_due = 1'b0;               // a request must be taken as soon as ready rises

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  // OPERATIONS
  int op_count = 0;
  int op_port [OPS_MAX];
  bit op_store [OPS_MAX];
  logic [39:0] op_addr [OPS_MAX];
  logic [63:0] op_data [OPS_MAX];
  logic [7:0] op_mask [OPS_MAX];
  bit op_wait_en [OPS_MAX];
  logic [7:0] op_wait_token [OPS_MAX];
  bit op_rel_en [OPS_MAX];
  logic [7:0] op_rel_token [OPS_MAX];
  bit op_auto_token [OPS_MAX];              // token checked and recycled by the scoreboard
  logic [63:0] op_expected [OPS_MAX];
  int op_ingress [OPS_MAX];
  int op_seen [OPS_MAX];
  int op_accept [OPS_MAX];
  int op_response [OPS_MAX];
  int op_first_valid [OPS_MAX];
  int op_offer [OPS_MAX];                   // first edge with the response on offer
  int op_delivered [OPS_MAX];
  int op_due [OPS_MAX];
  int op_latency [OPS_MAX];
  int latency_start [OPS_MAX];
  bit latency_void [OPS_MAX];               // rspN_ready fell while the result was due
  bit latency_late [OPS_MAX];               // already reported over the limit
  int op_channel [OPS_MAX];
  bit op_withheld [OPS_MAX];                // the channel model keeps its response back
  logic [63:0] op_word [OPS_MAX];
  logic [9:0] op_tag [OPS_MAX];

  // DRIVERS
  int port_pending [PORTS][$];
  int port_presented [PORTS];
  bit generate_enable [PORTS];
  int port_gap_percent = 20;
  int tok_pending [2][$];
  bit tok_presented [2];
  int tok_accept_cycle [2];
  int tok_gap_percent = 20;
  int sink_ready_percent [PORTS];
  bit sink_pulse [PORTS];                   // rspN_ready high for one edge

  // TRAFFIC GENERATOR
  int store_percent = 40;
  int hot_percent = 25;
  int message_percent = 10;
  int adopt_percent = 30;
  int release_percent = 10;
  int illegal_percent = 3;
  bit pairing = 1'b0;
  int pairing_rotate = 0;
  bit stepping = 1'b0;                      // each port's operations go to consecutive channels
  int next_channel [PORTS];
  logic [39:0] hot_addr [HOT_WORDS];
  logic [39:0] cold_addr [PORTS][COLD_WORDS];
  int chain_token [logic [36:0]];          // release of the last access to a shared doubleword
  int adoptable [$];                       // released tokens that no operation waits on yet
  int held_loads [$];                       // loads kept outstanding in one completion bank

  // MEMORIES
  logic [63:0] program_memory [logic [36:0]];
  logic [63:0] bank_memory [logic [36:0]];

  // SCOREBOARD
  int in_flight [PORTS*CHANNELS][$];
  int result_queue [PORTS][$];
  int token_free [$];
  int token_set_cycle [TOKENS];
  int count [COUNTERS];
  int history [COUNTERS][HISTORY];
  bit sticky_token = 1'b0;
  bit sticky_response = 1'b0;
  bit sticky_mask = 1'b0;
  bit result_held [PORTS];
  logic [63:0] result_data [PORTS];
  int worst_turnaround = -1;
  string worst_case = "";
  int worst_latency = -1;
  int latency_samples = 0;
  int last_delivery [PORTS] = '{default: -1};  // edge of the latest transfer on rspN
  int most_outstanding [CHANNELS];
  int most_results [PORTS];
  int loads_taken [PORTS];                  // loads since the core reset, which fixes the next reorder slot
  int response_ready_low = 0;               // cycles with a chN_rsp_ready low outside reset

  // CHANNEL MODELS
  int channel_ready_percent [CHANNELS];
  bit channel_pulse [CHANNELS];
  bit channel_hold [CHANNELS];
  bit channel_scripted [CHANNELS];         // responses only from response_order
  int latency_min = 0;
  int latency_max = 8;
  int inject_permille = 0;
  int response_order [CHANNELS][$];
  int channel_waiting [CHANNELS][$];
  int channel_presented [CHANNELS];        // operation, -1 idle, -2 injected
  bit inject_request [CHANNELS];
  logic [9:0] inject_tag [CHANNELS];
  logic [63:0] inject_data [CHANNELS];
  bit slot_busy [CHANNELS][SLOTS];
  int presented_request [CHANNELS];
  logic [9:0] presented_tag [CHANNELS];
  bit response_held [CHANNELS];             // offered with chN_rsp_ready low
  logic [9:0] held_tag [CHANNELS];
  logic [63:0] held_data [CHANNELS];
  int swap_target [CHANNELS];               // offer replaced in the cycle its ready rises, -1 none
  int swap_with [CHANNELS];                 // its replacement, -1 to withdraw it
  bit offer_changed [CHANNELS];             // replaced or withdrawn since the last edge

  // FILL BUS
  logic [575:0] fill_previous = '0;
  logic [575:0] fill_before = '0;

  // REPORTING
  bit stop_requested = 1'b0;

  // SERVICE REQUESTS
  localparam int SERVICE_APB = 1;
  localparam int SERVICE_IDLE = 2;
  localparam int SERVICE_ACCEPTED = 3;
  localparam int SERVICE_SEEN = 4;
  bit service_request = 1'b0;
  int service_command = 0;
  int service_id = 0;
  int service_limit = 0;
  bit service_write = 1'b0;
  logic [11:0] service_address = '0;
  logic [31:0] service_data = '0;
  logic [31:0] service_result = '0;
  bit service_slave_error = 1'b0;
  bit service_done = 1'b0;
  bit service_immediate = 1'b0;             // start in this cycle, at a falling edge of pclk

  // RESET CASES
  localparam int TRANSFER_WRITE = 0;
  localparam int TRANSFER_READ = 1;
  localparam int TRANSFER_CLEAR = 2;
  localparam int TRANSFER_CORE_CONFIG = 3;
  localparam int TRANSFER_APB_RELOAD = 4;
  localparam int HIT_CORE = 0;
  localparam int HIT_APB = 1;
  localparam int HIT_BOTH = 2;

  // Functions are static methods of one class, so that each is compiled once. The simulator
  // copies a module's functions into every caller, and the bench then takes many minutes to
  // compile. Tasks stay in the module, because the simulator does not keep local variables of
  // a class task reliably across waits.
  class bench;

    // RANDOM NUMBERS
    static function int unsigned random_word();
      random_state = random_state * 64'h5851_F42D_4C95_7F2D + 64'h1405_7B7E_F767_814F;
      return random_state[63:32];
    endfunction

    static function int random_below(int limit);
      return int'(random_word() % 32'(limit));
    endfunction

    static function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    static function logic [63:0] random_double();
      logic [63:0] value;
      value[63:32] = random_word();
      value[31:0] = random_word();
      return value;
    endfunction

    // A random order of 0 to size - 1, four bits an entry. The simulator's own shuffle would
    // follow its seed rather than the run's.
    static function logic [31:0] permutation(int size);
      logic [31:0] order;
      logic [3:0] entry;
      int pick;
      for (int index = 0; index < size; index++) order[4*index +: 4] = 4'(index);
      for (int index = size - 1; index > 0; index--) begin
        pick = random_below(index + 1);
        entry = order[4*index +: 4];
        order[4*index +: 4] = order[4*pick +: 4];
        order[4*pick +: 4] = entry;
      end
      return order;
    endfunction

    static function logic [39:0] random_address();
      logic [63:0] value;
      value = random_double();
      return value[39:0];
    endfunction

    // REPORTING
    static function void finish_run();
      $display("%0d operations made, %0d issued, %0d results and %0d token messages since the last core reset", op_count,
               count[COUNT_ISSUED], count[COUNT_RESPONSES], count[COUNT_MESSAGES]);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    endfunction

    static function void error(string message);
      errors++;
      if (errors <= 25) $display("ERROR at %0t, cycle %0d: %s", $time, cycle, message);
      if (errors >= 40) stop_requested = 1'b1;
    endfunction

    static function void fatal(string message);
      error(message);
      stop_requested = 1'b1;
    endfunction

    static function string op_text(int id);
      return $sformatf("op %0d (port %0d %s addr %010h mask %02h%s%s)", id, op_port[id], operation_name(op_store[id]),
                       op_addr[id], op_mask[id],
                       op_wait_en[id] ? $sformatf(" waits %0d", op_wait_token[id]) : "",
                       op_rel_en[id] ? $sformatf(" releases %0d", op_rel_token[id]) : "");
    endfunction

    // DATA RULES
    static function bit mask_legal(logic [7:0] mask);
      case (mask)
        8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80,
        8'h03, 8'h0C, 8'h30, 8'hC0, 8'h0F, 8'hF0, 8'hFF: return 1'b1;
        default: return 1'b0;
      endcase
    endfunction

    static function logic [63:0] align(logic [63:0] word, logic [7:0] mask);
      int offset;
      int size;
      if (!mask_legal(mask)) return word;
      offset = 0;
      while (!mask[offset]) offset++;
      size = $countones(mask);
      word = word >> (8 * offset);
      if (size < 8) word = word & ((64'd1 << (8 * size)) - 64'd1);
      return word;
    endfunction

    static function logic [63:0] merge(logic [63:0] word, logic [63:0] data, logic [7:0] mask);
      logic [63:0] bytes;
      bytes = {{8{mask[7]}}, {8{mask[6]}}, {8{mask[5]}}, {8{mask[4]}}, {8{mask[3]}}, {8{mask[2]}}, {8{mask[1]}}, {8{mask[0]}}};
      return (word & ~bytes) | (data & bytes);
    endfunction

    static function logic [63:0] initial_word(logic [36:0] doubleword);
      return {doubleword[31:0], doubleword[36:5]} ^ 64'hC3A5_5A3C_96E1_1E69;
    endfunction

    static function logic [63:0] program_read(logic [36:0] doubleword);
      return program_memory.exists(doubleword) ? program_memory[doubleword] : initial_word(doubleword);
    endfunction

    static function logic [63:0] bank_read(logic [36:0] doubleword);
      return bank_memory.exists(doubleword) ? bank_memory[doubleword] : initial_word(doubleword);
    endfunction

    static function int channel_of(logic [39:0] address, int shift);
      return int'((address >> shift) & 40'd3);
    endfunction

    static function logic [7:0] legal_load_mask();
      int bytes;
      int offset;
      bytes = 1 << random_below(4);
      offset = random_below(8 / bytes) * bytes;
      return 8'(((1 << bytes) - 1) << offset);
    endfunction

    static function logic [7:0] illegal_load_mask();
      logic [7:0] mask;
      do mask = 8'(random_word()); while (mask_legal(mask));
      return mask;
    endfunction

    // Private addresses carry the port in bits 34:32 and bit 35 low, shared ones bit 35 high.
    // Bits 2:0 carry the port as well, which identifies every operation on a channel.
    static function logic [39:0] with_channel(logic [39:0] address, int channel);
      address[interleave_now +: 2] = 2'(channel);
      return address;
    endfunction

    static function logic [39:0] private_address(int port, int channel);
      logic [39:0] address;
      address = random_address();
      address[35:32] = {1'b0, 3'(port)};
      address[2:0] = 3'(port);
      if (channel >= 0) address = with_channel(address, channel);
      return address;
    endfunction

    // TOKEN POOL
    static function void reset_tokens();
      token_free.delete();
      for (int token = 0; token < TOKENS; token++) begin
        token_free.push_back(token);
        token_set_cycle[token] = -1;
      end
    endfunction

    static function int allocate_token();
      int token;
      if (token_free.size() == 0) begin
        fatal("token pool exhausted");
        return 0;
      end
      token = token_free.pop_front();
      token_set_cycle[token] = -1;
      return token;
    endfunction

    static function bit token_in_pool(int token);
      foreach (token_free[index]) if (token_free[index] == token) return 1'b1;
      return 1'b0;
    endfunction

    static function void take_token(int token);
      foreach (token_free[index])
        if (token_free[index] == token) begin
          token_free.delete(index);
          break;
        end
      token_set_cycle[token] = -1;
    endfunction

    // OPERATION BUILDING
    static function int new_op(int port, bit store, logic [39:0] address, logic [7:0] mask, logic [63:0] data);
      int id;
      if (op_count >= OPS_MAX) begin
        fatal("operation table full");
        return 0;
      end
      id = op_count;
      op_count++;
      op_port[id] = port;
      op_store[id] = store;
      op_addr[id] = address;
      op_data[id] = store ? data : 64'd0;
      op_mask[id] = mask;
      op_wait_en[id] = 1'b0;
      op_wait_token[id] = 8'(random_word());
      op_rel_en[id] = 1'b0;
      op_rel_token[id] = 8'(random_word());
      op_auto_token[id] = 1'b1;
      op_ingress[id] = -1;
      op_seen[id] = -1;
      op_accept[id] = -1;
      op_response[id] = -1;
      op_first_valid[id] = -1;
      op_offer[id] = -1;
      op_delivered[id] = -1;
      op_due[id] = 0;
      op_latency[id] = -1;
      latency_start[id] = -1;
      latency_void[id] = 1'b0;
      latency_late[id] = 1'b0;
      op_channel[id] = -1;
      op_withheld[id] = 1'b0;
      op_word[id] = '0;
      op_tag[id] = '0;
      if (store) program_memory[address[39:3]] = merge(program_read(address[39:3]), data, mask);
      else op_expected[id] = program_read(address[39:3]);
      return id;
    endfunction

    static function void set_wait(int id, int token, bit automatic_check);
      op_wait_en[id] = 1'b1;
      op_wait_token[id] = 8'(token);
      op_auto_token[id] = automatic_check;
    endfunction

    static function void set_release(int id, int token);
      op_rel_en[id] = 1'b1;
      op_rel_token[id] = 8'(token);
    endfunction

    static function void queue_op(int id);
      port_pending[op_port[id]].push_back(id);
    endfunction

    static function int directed_op(int port, int channel, bit store);
      logic [7:0] mask;
      mask = store ? (chance(50) ? 8'hFF : 8'(random_word())) : legal_load_mask();
      return new_op(port, store, private_address(port, channel), mask, random_double());
    endfunction

    static function int random_op(int port);
      bit store;
      bit shared;
      logic [39:0] address;
      logic [7:0] mask;
      int id;
      int token;

      store = chance(store_percent);
      shared = !pairing && !stepping && chance(hot_percent) && token_free.size() > 16;
      if (shared) begin
        address = hot_addr[random_below(HOT_WORDS)];
        address[2:0] = 3'(port);
      end else if (chance(60)) begin
        address = cold_addr[port][random_below(COLD_WORDS)];
      end else begin
        address = private_address(port, -1);
      end
      if (pairing) address = with_channel(address, (port + pairing_rotate) % CHANNELS);
      if (stepping) begin
        address = with_channel(address, next_channel[port]);
        next_channel[port] = (next_channel[port] + 1) % CHANNELS;
      end

      if (store) mask = chance(50) ? 8'hFF : 8'(random_word());
      else mask = chance(illegal_percent) ? illegal_load_mask() : legal_load_mask();
      id = new_op(port, store, address, mask, random_double());

      // Every access to a shared doubleword waits on the release of the access before it.
      if (shared) begin
        if (chain_token.exists(address[39:3])) set_wait(id, chain_token[address[39:3]], 1'b1);
        token = allocate_token();
        set_release(id, token);
        chain_token[address[39:3]] = token;
      end else if (!pairing && !stepping) begin
        if (adoptable.size() > 0 && chance(adopt_percent)) begin
          set_wait(id, adoptable.pop_front(), 1'b1);
        end else if (chance(message_percent) && token_free.size() > 16) begin
          token = allocate_token();
          set_wait(id, token, 1'b1);
          tok_pending[random_below(2)].push_back(token);
        end
        if (chance(release_percent) && token_free.size() > 16) begin
          token = allocate_token();
          set_release(id, token);
          adoptable.push_back(token);
        end
      end
      return id;
    endfunction

    // One load for every token still set, so that every bit ends clear.
    static function void queue_drain_ops();
      int port;
      int id;
      foreach (chain_token[doubleword]) begin
        port = random_below(PORTS);
        id = new_op(port, 1'b0, {doubleword, 3'(port)}, 8'hFF, 64'd0);
        set_wait(id, chain_token[doubleword], 1'b1);
        queue_op(id);
      end
      chain_token.delete();
      while (adoptable.size() > 0) begin
        port = random_below(PORTS);
        id = new_op(port, 1'b0, private_address(port, -1), 8'hFF, 64'd0);
        set_wait(id, adoptable.pop_front(), 1'b1);
        queue_op(id);
      end
    endfunction

    // CORE RESET OF THE BENCH
    // The channel models are reset with rst_n, so every transfer in flight is lost and the
    // memory that the banks hold becomes the program order from here on.
    static function void core_reset_begin();
      core_reset_cycle = cycle;
      for (int port = 0; port < PORTS; port++) begin
        port_pending[port].delete();
        result_queue[port].delete();
        port_presented[port] = -1;
        result_held[port] = 1'b0;
        loads_taken[port] = 0;
      end
      for (int key = 0; key < PORTS * CHANNELS; key++) in_flight[key].delete();
      for (int index = 0; index < 2; index++) begin
        tok_pending[index].delete();
        tok_presented[index] = 1'b0;
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        channel_waiting[channel].delete();
        response_order[channel].delete();
        channel_presented[channel] = -1;
        inject_request[channel] = 1'b0;
        presented_request[channel] = -1;
        response_held[channel] = 1'b0;
        swap_target[channel] = -1;
        offer_changed[channel] = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) slot_busy[channel][slot] = 1'b0;
      end
      program_memory = bank_memory;
      chain_token.delete();
      adoptable.delete();
      reset_tokens();
      for (int index = 0; index < COUNTERS; index++) count[index] = 0;
      sticky_token = 1'b0;
      sticky_response = 1'b0;
      sticky_mask = 1'b0;
      interleave_now = apb_interleave;
    endfunction

    // SAMPLING
    static function void sample_results();
      int id;
      for (int port = 0; port < PORTS; port++) begin
        if (rsp_valid[port]) begin
          if (result_queue[port].size() == 0) begin
            fatal($sformatf("rsp%0d_valid with data %016h and no load outstanding", port, rsp_data[port]));
            return;
          end
          id = result_queue[port][0];
          if (result_held[port] && rsp_data[port] != result_data[port])
            error($sformatf("rsp%0d_data changed from %016h to %016h while rsp%0d_ready was low", port, result_data[port],
                            rsp_data[port], port));
          if (op_first_valid[id] < 0) begin
            op_first_valid[id] = cycle;
            if (latency_start[id] >= 0) record_latency(id, cycle - 1 - latency_start[id]);
          end
          if (rsp_ready[port]) begin
            deliver(port, id);
            result_held[port] = 1'b0;
          end else begin
            result_held[port] = 1'b1;
            result_data[port] = rsp_data[port];
          end
        end else begin
          if (result_held[port]) error($sformatf("rsp%0d_valid fell before rsp%0d_ready", port, port));
          result_held[port] = 1'b0;
          if (result_queue[port].size() > 0) begin
            id = result_queue[port][0];
            if (latency_start[id] >= 0 && cycle > latency_start[id]) begin
              if (!rsp_ready[port]) begin
                latency_start[id] = -1;
                latency_void[id] = 1'b1;
              end else if (cycle - 1 - latency_start[id] > LATENCY_LIMIT && !latency_late[id]) begin
                error($sformatf("%s: head result due since cycle %0d (response offered at cycle %0d) has not reached rsp%0d after %0d cycles",
                                op_text(id), latency_start[id], op_offer[id], port, cycle - 1 - latency_start[id]));
                latency_late[id] = 1'b1;
              end
            end
          end
        end
      end
    endfunction

    static function void record_latency(int id, int latency);
      op_latency[id] = latency;
      latency_samples++;
      if (latency > worst_latency) worst_latency = latency;
      if (latency > LATENCY_LIMIT && !latency_late[id])
        error($sformatf("%s: load latency %0d cycles from cycle %0d (response offered at cycle %0d, taken at cycle %0d), the limit is %0d",
                        op_text(id), latency, latency_start[id], op_offer[id], op_response[id], LATENCY_LIMIT));
      else if (latency > LATENCY_LIMIT)
        $display("%s: result on rsp%0d %0d cycles after it was due", op_text(id), op_port[id], latency);
      latency_start[id] = -1;
    endfunction

    static function void deliver(int port, int id);
      logic [63:0] expected;
      void'(result_queue[port].pop_front());
      op_delivered[id] = cycle;
      last_delivery[port] = cycle;
      count[COUNT_RESPONSES]++;
      last_progress = cycle;
      expected = align(op_word[id], op_mask[id]);
      if (op_response[id] < 0 || op_response[id] >= cycle)
        error($sformatf("%s: result on rsp%0d before its channel response", op_text(id), port));
      else if (rsp_data[port] != expected)
        error($sformatf("%s: rsp%0d_data %016h, expected %016h (doubleword %016h)", op_text(id), port, rsp_data[port],
                        expected, op_word[id]));
    endfunction

    // The channel models follow the valid and ready rules, so an offered response stays on
    // the channel unchanged until it is taken. The one exception is an offer that swap_offers
    // replaced or withdrew, which is exempt at the next edge only.
    static function void sample_channel_responses();
      int id;
      bit changed;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        changed = offer_changed[channel];
        offer_changed[channel] = 1'b0;
        if (!ch_rsp_valid[channel]) begin
          if (response_held[channel] && !changed) error($sformatf("ch%0d_rsp_valid fell before ch%0d_rsp_ready", channel, channel));
          response_held[channel] = 1'b0;
          continue;
        end
        if (response_held[channel] && !changed
            && (ch_rsp_tag[channel] != held_tag[channel] || ch_rsp_data[channel] != held_data[channel]))
          error($sformatf("ch%0d_rsp payload changed while ch%0d_rsp_ready was low", channel, channel));
        id = channel_presented[channel];
        if (id >= 0 && op_offer[id] < 0) op_offer[id] = cycle;
        if (!ch_rsp_ready[channel]) begin
          response_held[channel] = 1'b1;
          held_tag[channel] = ch_rsp_tag[channel];
          held_data[channel] = ch_rsp_data[channel];
          continue;
        end
        response_held[channel] = 1'b0;
        last_progress = cycle;
        if (id >= 0) begin
          op_response[id] = cycle;
          slot_busy[channel][op_tag[id][6:0]] = 1'b0;
          if (op_accept[id] < 0 || op_accept[id] >= cycle)
            error($sformatf("%s: ch%0d returned its response in the cycle of its request's acceptance", op_text(id), channel));
        end else begin
          count[COUNT_RESPONSE_ERRORS]++;
          sticky_response = 1'b1;
          inject_request[channel] = 1'b0;
        end
        channel_presented[channel] = -1;
      end
    endfunction

    // LOAD LATENCY
    // The latency of a load runs from the first edge at which its response is on offer on its
    // channel (or already taken) while the load is the oldest result its consumer port owes,
    // to the edge after which rspN_valid is first high for it. A load becomes the oldest at the
    // edge after the one that transfers the result before it. The latency counts only while
    // rspN_ready stays high. Back-pressure on chN_rsp_ready ahead of the acceptance is therefore
    // part of it, and so is a result that waits in the unit after its load became the head.
    //
    // A result that follows the one before it on rspN without a gap is valid before its load
    // becomes the oldest, so it gives no measurement.
    static function void start_latency_clocks();
      int id;
      for (int port = 0; port < PORTS; port++) begin
        if (result_queue[port].size() == 0 || last_delivery[port] >= cycle) continue;
        id = result_queue[port][0];
        if (op_offer[id] < 0 || latency_start[id] >= 0 || op_latency[id] >= 0 || op_first_valid[id] >= 0 || latency_void[id]) continue;
        latency_start[id] = cycle;
      end
    endfunction

    static function void sample_tokens();
      int token;
      for (int index = 0; index < 2; index++) begin
        if (tok_valid[index] && tok_ready[index]) begin
          token = tok_pending[index].pop_front();
          tok_presented[index] = 1'b0;
          tok_accept_cycle[index] = cycle;
          token_set_cycle[token] = cycle;
          count[COUNT_MESSAGES]++;
          last_progress = cycle;
        end
      end
    endfunction

    static function void sample_requests();
      int id;
      int channel;
      if (first_access_due && req_ready != '0) begin
        if ((req_valid & req_ready) == '0) error("no request was presented when reqN_ready first rose after the reset");
        first_access_due = 1'b0;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (req_valid[port] && req_ready[port]) begin
          id = port_pending[port].pop_front();
          port_presented[port] = -1;
          channel = channel_of(op_addr[id], interleave_now);
          op_ingress[id] = cycle;
          in_flight[port * CHANNELS + channel].push_back(id);
          if (!op_store[id]) begin
            result_queue[port].push_back(id);
            loads_taken[port]++;
            if (result_queue[port].size() > most_results[port]) most_results[port] = result_queue[port].size();
          end
          last_progress = cycle;
        end
      end
    endfunction

    static function bit request_matches(int channel, int id);
      logic [7:0] mask;
      logic [63:0] data;
      mask = (op_store[id] || mask_legal(op_mask[id])) ? op_mask[id] : 8'hFF;
      data = op_store[id] ? op_data[id] : 64'd0;
      return ch_req_store[channel] == op_store[id] && ch_req_addr[channel] == op_addr[id] && ch_req_data[channel] == data
             && ch_req_mask[channel] == mask && (op_store[id] ? ch_req_tag[channel] == 10'd0 : ch_req_tag[channel][9:7] == 3'd0);
    endfunction

    static function string request_text(int channel);
      return $sformatf("%s addr %010h data %016h mask %02h tag %03h", operation_name(ch_req_store[channel]),
                       ch_req_addr[channel], ch_req_data[channel], ch_req_mask[channel], ch_req_tag[channel]);
    endfunction

    // Where a request that did not match belongs, for the error message.
    static function string request_origin(int channel);
      for (int key = 0; key < PORTS * CHANNELS; key++)
        for (int index = 0; index < in_flight[key].size(); index++)
          if (request_matches(channel, in_flight[key][index]))
            return $sformatf("; it is %s, expected on channel %0d at position %0d", op_text(in_flight[key][index]),
                             key % CHANNELS, index);
      return "; it matches no accepted request";
    endfunction

    static function void sample_channel_requests();
      int port;
      int key;
      int id;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (ch_req_valid[channel]) begin
          port = int'(ch_req_addr[channel][2:0]);
          key = port * CHANNELS + channel;
          if (in_flight[key].size() == 0) begin
            fatal($sformatf("ch%0d sends %s%s", channel, request_text(channel), request_origin(channel)));
            return;
          end
          id = in_flight[key][0];
          if (!request_matches(channel, id)) begin
            fatal($sformatf("ch%0d sends %s, expected %s first%s", channel, request_text(channel), op_text(id),
                            request_origin(channel)));
            return;
          end
          if (presented_request[channel] == id && ch_req_tag[channel] != presented_tag[channel])
            error($sformatf("ch%0d_req_tag changed while ch%0d_req_ready was low", channel, channel));
          if (op_seen[id] < 0) first_seen(id);
          if (ch_req_ready[channel]) begin
            accept(id, channel);
            presented_request[channel] = -1;
          end else begin
            presented_request[channel] = id;
            presented_tag[channel] = ch_req_tag[channel];
          end
        end else begin
          if (presented_request[channel] >= 0)
            error($sformatf("ch%0d_req_valid fell before ch%0d_req_ready", channel, channel));
          presented_request[channel] = -1;
        end
      end
    endfunction

    // A set reaches the token bit one edge after its release or message, the waiter is granted
    // one edge later at the earliest and sent the edge after that, so it is seen four edges on.
    static function void first_seen(int id);
      int token;
      op_seen[id] = cycle;
      if (op_wait_en[id] && op_auto_token[id]) begin
        token = op_wait_token[id];
        if (token_set_cycle[token] < 0)
          error($sformatf("%s issued, but token %0d was never released or sent", op_text(id), token));
        else if (cycle < token_set_cycle[token] + 4)
          error($sformatf("%s issued %0d cycles after token %0d was set", op_text(id), cycle - token_set_cycle[token], token));
        token_set_cycle[token] = -1;
        token_free.push_back(token);
      end
    endfunction

    static function void accept(int id, int channel);
      logic [36:0] doubleword;
      int slot;
      int outstanding;
      void'(in_flight[op_port[id] * CHANNELS + channel].pop_front());
      op_accept[id] = cycle;
      op_channel[id] = channel;
      count[COUNT_ISSUED]++;
      last_progress = cycle;
      doubleword = op_addr[id][39:3];
      if (op_store[id]) begin
        bank_memory[doubleword] = merge(bank_read(doubleword), op_data[id], op_mask[id]);
      end else begin
        count[COUNT_LOADS]++;
        if (!mask_legal(op_mask[id])) begin
          count[COUNT_MASK_ERRORS]++;
          sticky_mask = 1'b1;
        end
        slot = int'(ch_req_tag[channel][6:0]);
        if (slot_busy[channel][slot])
          error($sformatf("%s takes tag %0d on ch%0d while that slot is still outstanding", op_text(id), slot, channel));
        slot_busy[channel][slot] = 1'b1;
        op_tag[id] = ch_req_tag[channel];
        op_word[id] = bank_read(doubleword);
        if (op_word[id] != op_expected[id])
          error($sformatf("%s reads %016h, program order gives %016h", op_text(id), op_word[id], op_expected[id]));
        op_due[id] = cycle + latency_min + random_below(latency_max - latency_min + 1);
        channel_waiting[channel].push_back(id);
        outstanding = channel_waiting[channel].size();
        if (outstanding > most_outstanding[channel]) most_outstanding[channel] = outstanding;
      end
      if (op_rel_en[id]) token_set_cycle[op_rel_token[id]] = cycle;
    endfunction

    // RESET AND FILL CHECKS
    static function void check_core_reset_outputs();
      if (core_low_edges >= 4 || (rst_n && core_high_edges <= 3)) begin
        if (req_ready != '0) error($sformatf("reqN_ready %08b while the core is in reset", req_ready));
        if (tok_ready != '0) error($sformatf("tokN_ready %02b while the core is in reset", tok_ready));
        if (ch_rsp_ready != '0) error($sformatf("chN_rsp_ready %04b while the core is in reset", ch_rsp_ready));
        if (ch_req_valid != '0) error($sformatf("chN_req_valid %04b while the core is in reset", ch_req_valid));
        if (rsp_valid != '0) error($sformatf("rspN_valid %08b while the core is in reset", rsp_valid));
      end
    endfunction

    static function void check_fill();
      if (cycle > 3 && fill_out != fill_before)
        error("fill_out is not fill_in of two cycles before");
      fill_before = fill_previous;
      fill_previous = fill_in;
    endfunction

    static function bit work_outstanding();
      for (int port = 0; port < PORTS; port++)
        if (port_pending[port].size() > 0 || result_queue[port].size() > 0) return 1'b1;
      for (int key = 0; key < PORTS * CHANNELS; key++)
        if (in_flight[key].size() > 0) return 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (channel_waiting[channel].size() > 0) return 1'b1;
      return 1'b0;
    endfunction

    static function string state_text();
      string text;
      text = "";
      for (int port = 0; port < PORTS; port++) begin
        text = {text, $sformatf("\n  port %0d: %0d waiting, %0d results due", port, port_pending[port].size(),
                                result_queue[port].size())};
        if (port_pending[port].size() > 0) text = {text, ", head ", op_text(port_pending[port][0])};
      end
      for (int key = 0; key < PORTS * CHANNELS; key++)
        if (in_flight[key].size() > 0)
          text = {text, $sformatf("\n  port %0d to ch%0d: %0d accepted, oldest %s", key / CHANNELS, key % CHANNELS,
                                  in_flight[key].size(), op_text(in_flight[key][0]))};
      for (int channel = 0; channel < CHANNELS; channel++)
        text = {text, $sformatf("\n  ch%0d: %0d responses due", channel, channel_waiting[channel].size())};
      return text;
    endfunction

    // DRIVING
    static function void drive_requests();
      int id;
      for (int port = 0; port < PORTS; port++) begin
        if (port_presented[port] < 0) begin
          if (generate_enable[port] && port_pending[port].size() < 2) queue_op(random_op(port));
          if (port_pending[port].size() > 0 && !chance(port_gap_percent))
            port_presented[port] = port_pending[port][0];
        end
        id = port_presented[port];
        if (id >= 0) begin
          req_valid[port] <= 1'b1;
          req_store[port] <= op_store[id];
          req_addr[port] <= op_addr[id];
          req_data[port] <= op_store[id] ? op_data[id] : random_double();
          req_mask[port] <= op_mask[id];
          req_wait_en[port] <= op_wait_en[id];
          req_wait_token[port] <= op_wait_token[id];
          req_rel_en[port] <= op_rel_en[id];
          req_rel_token[port] <= op_rel_token[id];
        end else begin
          req_valid[port] <= 1'b0;
          req_store[port] <= random_word() % 2 == 1;
          req_addr[port] <= random_address();
          req_data[port] <= random_double();
          req_mask[port] <= 8'(random_word());
          req_wait_en[port] <= random_word() % 2 == 1;
          req_wait_token[port] <= 8'(random_word());
          req_rel_en[port] <= random_word() % 2 == 1;
          req_rel_token[port] <= 8'(random_word());
        end
      end
    endfunction

    static function void drive_tokens();
      for (int index = 0; index < 2; index++) begin
        if (!tok_presented[index] && tok_pending[index].size() > 0 && !chance(tok_gap_percent)) tok_presented[index] = 1'b1;
        tok_valid[index] <= tok_presented[index];
        tok_id[index] <= tok_presented[index] ? 8'(tok_pending[index][0]) : 8'(random_word());
      end
    endfunction

    static function void pick_response(int channel);
      int id;
      int size;
      int start;
      int index;
      if (inject_request[channel]) begin
        channel_presented[channel] = -2;
        return;
      end
      if (channel_hold[channel]) return;
      if (response_order[channel].size() > 0) begin
        id = response_order[channel][0];
        for (int position = 0; position < channel_waiting[channel].size(); position++)
          if (channel_waiting[channel][position] == id) begin
            channel_waiting[channel].delete(position);
            void'(response_order[channel].pop_front());
            channel_presented[channel] = id;
            return;
          end
        return;
      end
      if (channel_scripted[channel]) return;
      if (inject_permille > 0 && random_below(1000) < inject_permille) begin
        inject_request[channel] = 1'b1;
        inject_tag[channel] = {3'(1 + random_below(7)), 7'(random_word())};
        inject_data[channel] = random_double();
        channel_presented[channel] = -2;
        return;
      end
      size = channel_waiting[channel].size();
      if (size == 0) return;
      start = random_below(size);
      for (int step = 0; step < size; step++) begin
        index = (start + step) % size;
        id = channel_waiting[channel][index];
        if (op_due[id] <= cycle && !op_withheld[id]) begin
          channel_waiting[channel].delete(index);
          channel_presented[channel] = id;
          return;
        end
      end
    endfunction

    static function void drive_channels();
      int id;
      bit ready;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (!rst_n) begin
          ch_req_ready[channel] <= 1'b0;
          ch_rsp_valid[channel] <= 1'b0;
          ch_rsp_tag[channel] <= 10'(random_word());
          ch_rsp_data[channel] <= random_double();
          channel_pulse[channel] = 1'b0;
        end else begin
          ready = channel_pulse[channel] || channel_ready_percent[channel] >= 100 || chance(channel_ready_percent[channel]);
          channel_pulse[channel] = 1'b0;
          ch_req_ready[channel] <= ready;
          if (channel_presented[channel] == -1) pick_response(channel);
          id = channel_presented[channel];
          if (id >= 0) begin
            ch_rsp_valid[channel] <= 1'b1;
            ch_rsp_tag[channel] <= op_tag[id];
            ch_rsp_data[channel] <= op_word[id];
          end else if (id == -2) begin
            ch_rsp_valid[channel] <= 1'b1;
            ch_rsp_tag[channel] <= inject_tag[channel];
            ch_rsp_data[channel] <= inject_data[channel];
          end else begin
            ch_rsp_valid[channel] <= 1'b0;
            ch_rsp_tag[channel] <= 10'(random_word());
            ch_rsp_data[channel] <= random_double();
          end
        end
      end
    endfunction

    // OFFER SWAP
    // Runs at the falling edge. Once chN_rsp_ready has risen under the target offer that the
    // last edge refused, the target goes back to the head of the channel's order and the
    // replacement (or no offer) stands at the next edge. The target's latency is not judged.
    static function void swap_offers();
      int id;
      int replacement;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        id = swap_target[channel];
        if (!rst_n || id < 0 || channel_presented[channel] != id || !response_held[channel] || !ch_rsp_ready[channel]) continue;
        swap_target[channel] = -1;
        offer_changed[channel] = 1'b1;
        latency_start[id] = -1;
        latency_void[id] = 1'b1;
        channel_waiting[channel].push_back(id);
        response_order[channel].push_front(id);
        replacement = swap_with[channel];
        channel_presented[channel] = -1;
        for (int position = 0; position < channel_waiting[channel].size(); position++)
          if (replacement >= 0 && channel_waiting[channel][position] == replacement) begin
            channel_waiting[channel].delete(position);
            channel_presented[channel] = replacement;
            break;
          end
        if (channel_presented[channel] >= 0) begin
          ch_rsp_tag[channel] <= op_tag[replacement];
          ch_rsp_data[channel] <= op_word[replacement];
        end else begin
          ch_rsp_valid[channel] <= 1'b0;
          ch_rsp_tag[channel] <= 10'(random_word());
          ch_rsp_data[channel] <= random_double();
        end
      end
    endfunction

    static function void drive_sinks();
      for (int port = 0; port < PORTS; port++) begin
        rsp_ready[port] <= sink_pulse[port] || sink_ready_percent[port] >= 100 || chance(sink_ready_percent[port]);
        sink_pulse[port] = 1'b0;
      end
    endfunction

    static function void drive_fill();
      logic [575:0] value;
      for (int word = 0; word < 18; word++) value[32*word +: 32] = random_word();
      fill_in <= value;
    endfunction

    // CORE CLOCK MONITOR
    static function void core_clock_edge();
      cycle = cycle + 1;
      if (!rst_n) begin
        core_low_edges++;
        core_high_edges = 0;
        if (core_low_edges == 1) core_reset_begin();
      end else begin
        core_high_edges++;
        core_low_edges = 0;
        if (core_high_edges > 3 && ch_rsp_ready != '1) response_ready_low++;
        sample_results();
        sample_channel_responses();
        start_latency_clocks();
        sample_tokens();
        sample_requests();
        sample_channel_requests();
      end
      check_core_reset_outputs();
      check_fill();
      for (int index = 0; index < COUNTERS; index++) history[index][cycle % HISTORY] = count[index];
      if (cycle - last_progress > 5000 && work_outstanding())
        fatal({"no transfer for 5000 cycles with work outstanding:", state_text()});
      drive_requests();
      drive_tokens();
      drive_channels();
      drive_sinks();
      drive_fill();
    endfunction

    // APB CLOCK MONITOR
    static function void apb_clock_edge();
      pclk_edges++;
      if (!presetn) begin
        apb_low_edges++;
        apb_high_edges = 0;
      end else begin
        apb_high_edges++;
        apb_low_edges = 0;
      end
      if ((apb_low_edges >= 4 || (presetn && apb_high_edges <= 3)) && apb_pready)
        error("apb_pready high while the APB logic is in reset");
    endfunction

    static function bit idle();
      for (int port = 0; port < PORTS; port++)
        if (port_pending[port].size() > 0 || result_queue[port].size() > 0) return 1'b0;
      for (int key = 0; key < PORTS * CHANNELS; key++)
        if (in_flight[key].size() > 0) return 1'b0;
      for (int index = 0; index < 2; index++)
        if (tok_pending[index].size() > 0) return 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (channel_waiting[channel].size() > 0 || channel_presented[channel] != -1 || inject_request[channel]
            || response_order[channel].size() > 0) return 1'b0;
      return ch_req_valid == '0 && rsp_valid == '0;
    endfunction

    static function string register_name(logic [11:0] address);
      case (address)
        REG_ID: return "ID";
        REG_INTERLEAVE: return "INTERLEAVE";
        REG_STATUS: return "STATUS";
        default: return counter_name[(address - REG_COUNTERS) / 4];
      endcase
    endfunction

    static function string access_name(bit write);
      if (write) return "write";
      return "read";
    endfunction

    static function string operation_name(bit store);
      if (store) return "store";
      return "load";
    endfunction

    static function logic [31:0] expected_status();
      logic [31:0] status;
      status = '0;
      status[STATUS_CONFIG_VALID] = 1'b1;
      status[STATUS_TOKEN_ERROR] = sticky_token;
      status[STATUS_RESPONSE_ERROR] = sticky_response;
      status[STATUS_MASK_ERROR] = sticky_mask;
      return status;
    endfunction

    // FIGURES
    static function void record_turnaround(int waiter, int producer, string what);
      int turnaround;
      turnaround = op_seen[waiter] - 1 - op_accept[producer];
      if (turnaround > worst_turnaround) begin
        worst_turnaround = turnaround;
        worst_case = $sformatf("%s, %s after %s accepted at cycle %0d", what, op_text(waiter), op_text(producer),
                               op_accept[producer]);
      end
      if (turnaround > TURNAROUND_LIMIT)
        error($sformatf("%s: %s issued %0d cycles after %s was accepted, the limit is %0d", what, op_text(waiter), turnaround,
                        op_text(producer), TURNAROUND_LIMIT));
    endfunction

    static function void expect_measured(int id, string what);
      if (op_latency[id] < 0) error($sformatf("%s: latency of %s was not measured", what, op_text(id)));
    endfunction

  endclass

  // TEST HELPERS
  task automatic cycles(input int count_of_cycles);
    repeat (count_of_cycles) @(negedge clk);
  endtask

  // Inputs set at the falling edge after edge n are seen by the unit at edge n + 2.
  task automatic wait_for_cycle(input int target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic wait_delivered(input int id, input int limit);
    int waited;
    waited = 0;
    while (op_delivered[id] < 0 && !stop_requested) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench::fatal({$sformatf("%s not delivered in %0d cycles:", bench::op_text(id), limit), bench::state_text()});
        return;
      end
    end
  endtask

  task automatic send_message(input int index, input int token);
    tok_pending[index].push_back(token);
  endtask

  task automatic set_generation(input bit enable);
    for (int port = 0; port < PORTS; port++) generate_enable[port] = enable;
  endtask

  task automatic set_channels(input int ready_percent);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_ready_percent[channel] = ready_percent;
      channel_hold[channel] = 1'b0;
    end
  endtask

  task automatic set_sinks(input int ready_percent);
    for (int port = 0; port < PORTS; port++) sink_ready_percent[port] = ready_percent;
  endtask

  // SERVICE PROCESS
  // The APB master and the waiting loops run in one process, and the tests post requests
  // to it, which keeps each caller small.
  task automatic call_service(input int command);
    service_command = command;
    service_request = 1'b1;
    wait (!service_request);
  endtask

  task automatic wait_idle(input int limit);
    service_limit = limit;
    call_service(SERVICE_IDLE);
  endtask

  task automatic wait_until_accepted(input int id, input int limit);
    service_id = id;
    service_limit = limit;
    call_service(SERVICE_ACCEPTED);
  endtask

  task automatic wait_until_seen(input int id, input int limit);
    service_id = id;
    service_limit = limit;
    call_service(SERVICE_SEEN);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit slave_error, output bit done);
    service_write = write;
    service_address = address;
    service_data = write_data;
    call_service(SERVICE_APB);
    read_data = service_result;
    slave_error = service_slave_error;
    done = service_done;
  endtask

  // The master drives at the falling edge of pclk. A process that wakes on the rising edge
  // would have its assignments seen by the unit at that same edge.
  task automatic serve_apb();
    int waited;
    service_result = '0;
    service_slave_error = 1'b0;
    service_done = 1'b0;
    if (!service_immediate) @(negedge pclk);
    service_immediate = 1'b0;
    while (!presetn) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = service_write;
    apb_paddr = service_address;
    apb_pwdata = service_write ? service_data : bench::random_word();
    @(negedge pclk);
    if (presetn) begin
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) break;
        if (apb_pready && waited == 0) bench::error($sformatf("APB access to %03h has no wait state", service_address));
        if (apb_pready) begin
          service_result = apb_prdata;
          service_slave_error = apb_pslverr;
          service_done = 1'b1;
          break;
        end
        waited++;
        if (waited > 400) begin
          bench::error($sformatf("APB %s of %03h: no apb_pready in 400 cycles", bench::access_name(service_write),
                                 service_address));
          break;
        end
      end
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = bench::random_word();
  endtask

  task automatic serve_wait();
    int quiet;
    int waited;
    string what;
    quiet = 0;
    waited = 0;
    forever begin
      case (service_command)
        SERVICE_IDLE: if (quiet >= 20) break;
        SERVICE_ACCEPTED: if (op_accept[service_id] >= 0) break;
        default: if (op_seen[service_id] >= 0) break;
      endcase
      @(negedge clk);
      waited++;
      quiet = bench::idle() ? quiet + 1 : 0;
      if (waited > service_limit) begin
        case (service_command)
          SERVICE_IDLE: what = "traffic did not drain";
          SERVICE_ACCEPTED: what = {bench::op_text(service_id), " not accepted by a channel"};
          default: what = {bench::op_text(service_id), " not on a channel"};
        endcase
        bench::fatal({$sformatf("%s in %0d cycles:", what, service_limit), bench::state_text()});
        break;
      end
    end
  endtask

  task automatic service();
    forever begin
      wait (service_request);
      if (service_command == SERVICE_APB) serve_apb();
      else serve_wait();
      service_request = 1'b0;
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    bit done;
    apb_access(1'b0, address, '0, data, slave_error, done);
    @(negedge clk);
    if (!done) bench::error($sformatf("APB read of %03h did not complete", address));
    else if (slave_error) bench::error($sformatf("APB read of %03h gave apb_pslverr", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] unused;
    bit slave_error;
    bit done;
    apb_access(1'b1, address, data, unused, slave_error, done);
    @(negedge clk);
    if (!done) bench::error($sformatf("APB write of %03h did not complete", address));
    else if (slave_error != expect_error)
      bench::error($sformatf("APB write of %08h to %03h: apb_pslverr %0d, expected %0d", data, address, slave_error, expect_error));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected) bench::error($sformatf("%s reads %08h, expected %08h", bench::register_name(address), data, expected));
  endtask

  task automatic check_status();
    expect_register(REG_STATUS, bench::expected_status());
  endtask

  task automatic check_counters();
    cycles(30);
    for (int index = 0; index < COUNTERS; index++)
      expect_register(REG_COUNTERS + 12'(4 * index), count[index]);
    check_status();
  endtask

  // A counter read in traffic returns a snapshot taken between the start and the end of the
  // access. Events reach the counter a few cycles late, so the window opens three cycles early.
  task automatic check_counter_in_traffic(input int index);
    logic [31:0] data;
    int first;
    int low;
    first = cycle;
    read_register(REG_COUNTERS + 12'(4 * index), data);
    if (core_reset_cycle > first - 3 || cycle - first >= HISTORY - 4) return;
    low = history[index][(first - 3) % HISTORY];
    if (int'(data) < low || int'(data) > count[index])
      bench::error($sformatf("%s reads %0d in traffic, expected %0d to %0d", counter_name[index], data, low, count[index]));
  endtask

  task automatic clear_status(input int bit_index);
    write_register(REG_STATUS, 32'd1 << bit_index, 1'b0);
    case (bit_index)
      STATUS_TOKEN_ERROR: sticky_token = 1'b0;
      STATUS_RESPONSE_ERROR: sticky_response = 1'b0;
      STATUS_MASK_ERROR: sticky_mask = 1'b0;
      default: ;
    endcase
  endtask

  task automatic wait_config();
    logic [31:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_register(REG_STATUS, status);
      if (status[STATUS_CONFIG_VALID] && !status[STATUS_PENDING]) return;
      cycles(10);
    end
    bench::fatal("STATUS never showed the configuration valid and applied");
  endtask

  task automatic configure_interleave(input int value);
    write_register(REG_INTERLEAVE, value, 1'b0);
    apb_interleave = value;
    wait_config();
    interleave_now = value;
    expect_register(REG_INTERLEAVE, value);
  endtask

  task automatic pulse_core_reset(input int extra);
    int pclk_start;
    @(negedge clk);
    rst_n = 1'b0;
    pclk_start = pclk_edges;
    repeat (40 + extra) @(negedge clk);
    while (pclk_edges - pclk_start < 4) @(negedge clk);
    rst_n = 1'b1;
    reset_release_pclk = pclk_edges;
  endtask

  task automatic pulse_apb_reset(input int extra);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4 + extra) @(negedge pclk);
    presetn = 1'b1;
    reset_release_pclk = pclk_edges;
  endtask

  // A read that starts 16 pclk cycles after the later reset ended must find CONFIG_VALID set.
  task automatic expect_config_after_reset();
    logic [31:0] status;
    int start;
    forever begin
      start = pclk_edges;
      read_register(REG_STATUS, status);
      if (status[STATUS_CONFIG_VALID]) break;
      if (start >= reset_release_pclk + 16) begin
        bench::error("CONFIG_VALID not set 16 pclk cycles after the later reset ended");
        break;
      end
    end
    wait_config();
  endtask

  task automatic pulse_both_resets(input int core_delay, input int apb_delay);
    fork
      begin
        cycles(core_delay);
        pulse_core_reset(0);
      end
      begin
        cycles(apb_delay);
        pulse_apb_reset(0);
      end
    join
  endtask

  task automatic check_memory();
    foreach (program_memory[doubleword])
      if (bench::bank_read(doubleword) != program_memory[doubleword])
        bench::error($sformatf("doubleword %010h holds %016h in the banks, program order gives %016h", {doubleword, 3'b000},
                        bench::bank_read(doubleword), program_memory[doubleword]));
  endtask

  task automatic finish_traffic();
    set_generation(1'b0);
    bench::queue_drain_ops();
    inject_permille = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_hold[channel] = 1'b0;
      if (channel_ready_percent[channel] < 50) channel_ready_percent[channel] = 50;
    end
    for (int port = 0; port < PORTS; port++)
      if (sink_ready_percent[port] < 50) sink_ready_percent[port] = 50;
    wait_idle(20000);
    check_memory();
    check_counters();
  endtask

  task automatic random_settings();
    store_percent = 20 + bench::random_below(41);
    hot_percent = 15 + bench::random_below(21);
    message_percent = 5 + bench::random_below(11);
    adopt_percent = 20 + bench::random_below(31);
    release_percent = 5 + bench::random_below(16);
    illegal_percent = 2 + bench::random_below(3);
    port_gap_percent = bench::random_below(40);
    tok_gap_percent = bench::random_below(40);
    latency_min = bench::random_below(3);
    latency_max = latency_min + 2 + bench::random_below(12);
  endtask

  task automatic random_backpressure();
    int choices [4] = '{100, 90, 60, 30};
    for (int channel = 0; channel < CHANNELS; channel++) channel_ready_percent[channel] = choices[bench::random_below(4)];
    for (int port = 0; port < PORTS; port++) sink_ready_percent[port] = choices[bench::random_below(4)];
  endtask

  task automatic start_up();
    int gap;
    gap = bench::random_below(20);
    cycles(45);
    while (pclk_edges < 5) @(negedge clk);
    if (bench::chance(50)) begin
      @(negedge pclk);
      presetn = 1'b1;
      cycles(gap);
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      cycles(gap);
      @(negedge pclk);
      presetn = 1'b1;
      @(negedge clk);
    end
    reset_release_pclk = pclk_edges;
    expect_config_after_reset();
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_INTERLEAVE, INTERLEAVE_RESET);
    if (interleave_start != INTERLEAVE_RESET) configure_interleave(interleave_start);
  endtask

  // RUN: RANDOM
  task automatic run_random();
    random_settings();
    inject_permille = 1 + bench::random_below(3);
    set_generation(1'b1);
    for (int segment = 0; segment < 8; segment++) begin
      random_backpressure();
      if (bench::chance(25)) channel_hold[bench::random_below(CHANNELS)] = 1'b1;
      cycles(250);
      for (int channel = 0; channel < CHANNELS; channel++) channel_hold[channel] = 1'b0;
      cycles(250);
      if (segment == 4) begin
        check_counter_in_traffic(COUNT_ISSUED);
        check_counter_in_traffic(COUNT_RESPONSES);
        check_counter_in_traffic(COUNT_MESSAGES);
      end
    end
    finish_traffic();
  endtask

  // RUN: WORKLOAD
  // Ports p and p+4 feed one channel, so every channel has a head to grant in every cycle.
  task automatic run_workload();
    int issued;
    int responses;
    real issue_rate;
    real response_rate;
    real mixed_rate;
    real spread_issue_rate;
    real spread_response_rate;
    int ready_low;
    realtime mixed_start;

    set_channels(100);
    set_sinks(100);
    latency_min = 0;
    latency_max = 6;
    port_gap_percent = 0;
    store_percent = 0;
    illegal_percent = 0;
    pairing = 1'b1;
    set_generation(1'b1);
    cycles(300);

    issued = count[COUNT_ISSUED];
    responses = count[COUNT_RESPONSES];
    cycles(1000);
    issue_rate = real'(count[COUNT_ISSUED] - issued) / 1000.0;
    response_rate = real'(count[COUNT_RESPONSES] - responses) / 1000.0;
    $display("FIGURE issue_rate %.3f", issue_rate);
    $display("FIGURE response_rate %.3f", response_rate);
    if (issue_rate < RATE_LIMIT) bench::error($sformatf("issue rate %.3f, the limit is %.2f", issue_rate, RATE_LIMIT));
    if (response_rate < RATE_LIMIT) bench::error($sformatf("response rate %.3f, the limit is %.2f", response_rate, RATE_LIMIT));

    // Each port sends its consecutive loads to consecutive channels. Every channel still has
    // two ports behind it, while the out-of-order responses make the lanes meet on queues at
    // random, so the write pool sets the response rate.
    pairing = 1'b0;
    for (int port = 0; port < PORTS; port++) next_channel[port] = port % CHANNELS;
    stepping = 1'b1;
    cycles(300);
    issued = count[COUNT_ISSUED];
    responses = count[COUNT_RESPONSES];
    ready_low = response_ready_low;
    cycles(2000);
    spread_issue_rate = real'(count[COUNT_ISSUED] - issued) / 2000.0;
    spread_response_rate = real'(count[COUNT_RESPONSES] - responses) / 2000.0;
    $display("FIGURE random_queue_issue_rate %.3f", spread_issue_rate);
    $display("FIGURE random_queue_response_rate %.3f", spread_response_rate);
    $display("random queues: chN_rsp_ready low in %0d of 2000 cycles", response_ready_low - ready_low);
    if (spread_response_rate < RATE_LIMIT)
      bench::error($sformatf("response rate %.3f with random queues, the limit is %.2f", spread_response_rate, RATE_LIMIT));

    stepping = 1'b0;
    pairing = 1'b1;
    store_percent = 50;
    cycles(200);
    mixed_start = $realtime;
    issued = count[COUNT_ISSUED];
    for (int block = 0; block < 8; block++) begin
      pairing_rotate = block;
      cycles(250);
    end
    mixed_rate = real'(count[COUNT_ISSUED] - issued) / 2000.0;
    $display("FIGURE mixed_issue_rate %.3f", mixed_rate);
    $display("FIGURE mixed_start_ns %.1f", mixed_start);
    $display("FIGURE mixed_end_ns %.1f", $realtime);
    finish_traffic();
    pairing = 1'b0;
  endtask

  // RUN: TURNAROUND
  task automatic turnaround_against_streams();
    int waiter_port;
    int producer_port;
    int channel;
    int other;
    int token;
    int waiter;
    int producer;
    int id;
    for (int round = 0; round < 24; round++) begin
      waiter_port = round % 3 == 0 ? 7 : bench::random_below(PORTS);
      producer_port = (waiter_port + 1 + bench::random_below(PORTS - 1)) % PORTS;
      channel = bench::random_below(CHANNELS);
      other = (channel + 1 + bench::random_below(CHANNELS - 1)) % CHANNELS;
      token = bench::allocate_token();
      waiter = bench::directed_op(waiter_port, channel, bench::chance(50));
      bench::set_wait(waiter, token, 1'b1);
      bench::queue_op(waiter);
      cycles(6);
      for (int port = 0; port < PORTS; port++) begin
        if (port == waiter_port) continue;
        for (int index = 0; index < 10; index++) begin
          if (port == producer_port && index == 3) begin
            producer = bench::directed_op(port, other, 1'b1);
            bench::set_release(producer, token);
            bench::queue_op(producer);
          end else begin
            id = bench::directed_op(port, channel, bench::chance(60));
            bench::queue_op(id);
          end
        end
      end
      wait_idle(3000);
      bench::record_turnaround(waiter, producer, "waiter against seven streams");
    end
  endtask

  // Ports of the chain wait on the port before them, the first on the last, so a newly
  // woken head competes for the channel in most cycles while a port that never waits streams
  // to the same channel.
  task automatic turnaround_chain();
    localparam int LENGTH = 24;
    int chain_ports [4];
    int free_port;
    int channel;
    int released [4][LENGTH];
    int ops [4][LENGTH];
    int stream [$];
    int start;
    int gap;
    int last;
    int producer;
    int previous;
    int other_producer;
    int qualified;
    bit competing;
    logic [31:0] order;

    order = bench::permutation(4);
    free_port = 4 + bench::random_below(4);
    for (int index = 0; index < 4; index++) chain_ports[index] = (int'(order[4*index +: 4]) + free_port + 1) % PORTS;
    channel = bench::random_below(CHANNELS);

    for (int link = 0; link < 4; link++)
      for (int index = 0; index < LENGTH; index++) released[link][index] = bench::allocate_token();
    for (int link = 0; link < 4; link++)
      for (int index = 0; index < LENGTH; index++) begin
        ops[link][index] = bench::directed_op(chain_ports[link], channel, bench::chance(70));
        bench::set_release(ops[link][index], released[link][index]);
        if (link > 0) bench::set_wait(ops[link][index], released[link-1][index], 1'b1);
        else if (index >= 4) bench::set_wait(ops[link][index], released[3][index-4], 1'b1);
      end
    for (int link = 0; link < 4; link++)
      for (int index = 0; index < LENGTH; index++) bench::queue_op(ops[link][index]);
    for (int index = 0; index < 48; index++) begin
      stream.push_back(bench::directed_op(free_port, channel, 1'b1));
      bench::queue_op(stream[index]);
    end
    start = cycle;
    wait_idle(4000);

    // Tokens released by the last link of the final rounds have no waiter, so send their
    // waiters now to leave every bit clear.
    for (int index = LENGTH - 4; index < LENGTH; index++) begin
      last = bench::directed_op(chain_ports[0], channel, 1'b0);
      bench::set_wait(last, released[3][index], 1'b1);
      bench::queue_op(last);
    end
    wait_idle(2000);

    // A waiter counts when it was at its queue head as its producer was accepted, and no
    // other waiter whose token had arrived was still waiting for the channel at its select.
    qualified = 0;
    for (int link = 0; link < 4; link++)
      for (int index = 0; index < LENGTH; index++) begin
        if (link == 0 && index < 4) continue;
        producer = link > 0 ? ops[link-1][index] : ops[3][index-4];
        previous = index > 0 ? ops[link][index-1] : -1;
        if (previous >= 0 && op_seen[previous] > op_accept[producer]) continue;
        competing = 1'b0;
        for (int other_link = 0; other_link < 4; other_link++)
          for (int other = 0; other < LENGTH; other++) begin
            if ((other_link == link && other == index) || (other_link == 0 && other < 4)) continue;
            other_producer = other_link > 0 ? ops[other_link-1][other] : ops[3][other-4];
            if (op_accept[other_producer] <= op_accept[producer] && op_seen[ops[other_link][other]] >= op_accept[producer] + 4)
              competing = 1'b1;
          end
        if (competing) continue;
        qualified++;
        bench::record_turnaround(ops[link][index], producer, "chain");
      end
    $display("chain on ch%0d: %0d of %0d waiters met the conditions of the turnaround bound", channel, qualified, 4 * LENGTH - 4);
    if (qualified == 0) bench::error("no waiter of the chain met the conditions of the turnaround bound");

    gap = op_accept[stream[0]] - start;
    for (int index = 1; index < stream.size(); index++)
      if (op_accept[stream[index]] - op_accept[stream[index-1]] > gap) gap = op_accept[stream[index]] - op_accept[stream[index-1]];
    $display("chain on ch%0d: longest gap between grants to the port that never waits is %0d cycles", channel, gap);
    if (gap > 48) bench::error($sformatf("port %0d waited %0d cycles for ch%0d while the chain held it", free_port, gap, channel));
  endtask

  // Every port streams to one channel and no head waits, so each grant goes to the port after
  // the one granted before.
  task automatic turnaround_round_robin();
    localparam int LENGTH = 12;
    int ops [$];
    int by_cycle [int];
    int previous;
    int checked;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ops.delete();
      by_cycle.delete();
      for (int index = 0; index < LENGTH; index++)
        for (int port = 0; port < PORTS; port++) ops.push_back(bench::directed_op(port, channel, bench::chance(50)));
      foreach (ops[index]) bench::queue_op(ops[index]);
      wait_idle(1000);
      foreach (ops[index]) by_cycle[op_accept[ops[index]]] = op_port[ops[index]];
      // Queues empty out unevenly in the last round, so it is left out.
      previous = -1;
      checked = 0;
      foreach (by_cycle[accepted]) begin
        if (previous >= 0 && checked < PORTS * (LENGTH - 1)) begin
          if (by_cycle[accepted] != (previous + 1) % PORTS)
            bench::error($sformatf("ch%0d granted port %0d after port %0d with every port waiting", channel, by_cycle[accepted],
                                   previous));
          checked++;
        end
        previous = by_cycle[accepted];
      end
    end
  endtask

  // The completion bank of the channel under test is full, so the plain load at the head of
  // port 0 cannot issue. One slot is freed just ahead of a run of eight woken heads on that
  // channel, which pass that load one a cycle and bring the anti-starvation count to 8, the last
  // of them a load on port 7 that takes the slot. Waiter W behind it on port 7 is woken, its
  // predecessor P is accepted on the first other channel at E0, and a second freed slot makes
  // the load eligible again at E2, where it takes the forced grant. Late waiters on ports 1 and
  // 2 (or 1 to 6) get their tokens one or two cycles after W and come before port 7 in the
  // woken round robin. The edge at which a freed slot can first be granted is not fixed by the
  // unit's ports, so each case is run with the responses from two to four cycles ahead of the
  // select edge that needs the slot.
  task automatic forced_grant_round(input int target, input int free_lead, input bit all_late);
    int grant_ports [8] = '{1, 2, 1, 3, 4, 5, 6, 7};
    int late_side [7] = '{0, 1, 2, 0, 1, 2, 0};
    int others [3];
    int late_channel [7];
    int late_count;
    int woken [8];
    int wake_token [8];
    int late [7];
    int late_producer [7];
    int late_token [7];
    int producer;
    int waiter;
    int plain;
    int token;
    int base;
    int first_select;
    int accept_edge;
    bit qualified;
    string note;
    late_count = all_late ? 6 : 2;
    for (int index = 0; index < 3; index++) others[index] = index < target ? index : index + 1;
    foreach (late_channel[port]) late_channel[port] = others[late_side[port]];
    for (int channel = 0; channel < CHANNELS; channel++) channel_ready_percent[channel] = channel == target ? 100 : 0;

    token = bench::allocate_token();
    producer = bench::directed_op(7, others[0], 1'b1);
    bench::set_release(producer, token);
    waiter = bench::directed_op(7, target, 1'b1);
    bench::set_wait(waiter, token, 1'b1);
    for (int index = 0; index < 8; index++) begin
      wake_token[index] = bench::allocate_token();
      woken[index] = bench::directed_op(grant_ports[index], target, index == 7 ? 1'b0 : 1'b1);
      bench::set_wait(woken[index], wake_token[index], 1'b1);
    end
    for (int port = 1; port <= late_count; port++) begin
      late_token[port] = bench::allocate_token();
      late_producer[port] = bench::directed_op(port, late_channel[port], 1'b1);
      bench::set_release(late_producer[port], late_token[port]);
      late[port] = bench::directed_op(port, target, 1'b1);
      bench::set_wait(late[port], late_token[port], 1'b1);
    end
    plain = bench::directed_op(0, target, 1'b0);

    // Producers that share a channel are queued in waves, so that they reach its buffer in the
    // order of their acceptance.
    bench::queue_op(producer);
    bench::queue_op(woken[7]);
    bench::queue_op(waiter);
    for (int port = 1; port <= 6; port++) begin
      if (port <= late_count && port > 2) continue;
      if (port <= late_count) bench::queue_op(late_producer[port]);
      for (int index = 0; index < 7; index++) if (grant_ports[index] == port) bench::queue_op(woken[index]);
      if (port <= late_count) bench::queue_op(late[port]);
    end
    for (int wave = 0; wave < 2; wave++) begin
      cycles(10);
      for (int port = 3 + 3 * wave; port <= 5 + 3 * wave && port <= late_count; port++) begin
        bench::queue_op(late_producer[port]);
        for (int index = 0; index < 7; index++) if (grant_ports[index] == port) bench::queue_op(woken[index]);
        bench::queue_op(late[port]);
      end
    end
    bench::queue_op(plain);
    cycles(20);
    if (op_seen[plain] >= 0)
      bench::error($sformatf("the plain load on port 0 issued while completion bank %0d was full", target));

    // Messages wake the eight heads at consecutive select edges from first_select on.
    base = cycle + 5;
    first_select = base + 4;
    accept_edge = first_select + 8;
    for (int step = base - 3; step <= base + 12; step++) begin
      wait_for_cycle(step);
      if (step == base)
        for (int index = 0; index < 8; index++) send_message(0, wake_token[index]);
      if (step == first_select - free_lead - 2 || step == accept_edge + 2 - free_lead - 2)
        response_order[target].push_back(held_loads.pop_front());
      if (step == accept_edge - 2) channel_pulse[others[0]] = 1'b1;
      if (step == accept_edge - 1) begin
        channel_pulse[others[1]] = 1'b1;
        channel_pulse[others[2]] = 1'b1;
        if (all_late) channel_pulse[others[0]] = 1'b1;
      end
      if (step == accept_edge && all_late)
        foreach (others[index]) channel_pulse[others[index]] = 1'b1;
    end
    wait_until_seen(waiter, 300);
    wait_until_seen(plain, 300);
    for (int port = 1; port <= late_count; port++) wait_until_seen(late[port], 300);

    if (op_accept[producer] != accept_edge || tok_accept_cycle[0] != base + 9)
      bench::error($sformatf("forced grant case: producer accepted at cycle %0d and last message at cycle %0d, planned %0d and %0d",
                             op_accept[producer], tok_accept_cycle[0], accept_edge, base + 9));
    qualified = op_seen[woken[7]] <= accept_edge + 1;
    note = qualified ? "" : ", W not at its head at E0 and not counted";
    if (op_seen[plain] - 1 < accept_edge) note = {", plain load sent before E0", note};
    else note = {$sformatf(", plain load sent %0d cycles after E0", op_seen[plain] - 1 - accept_edge), note};
    $display("forced grant on ch%0d, slots freed %0d cycles ahead, late waiters on ports 1 to %0d: W sent %0d cycles after E0%s",
             target, free_lead, late_count, op_seen[waiter] - 1 - accept_edge, note);
    if (qualified) bench::record_turnaround(waiter, producer, "woken waiter behind a forced grant");

    // A plain load sent at E3 took the forced grant at W's first select, which delays W by
    // exactly one cycle whatever the late waiters do.
    if (qualified && op_seen[plain] - 1 == accept_edge + 3 && op_seen[waiter] - 1 != accept_edge + 4)
      bench::error($sformatf("ch%0d: %s sent %0d cycles after E0 behind a forced grant at E2, expected 4", target,
                             bench::op_text(waiter), op_seen[waiter] - 1 - accept_edge));
    held_loads.push_back(woken[7]);
    held_loads.push_back(plain);
  endtask

  // The same run of eight woken heads, with W a load on port 2 that waits on P. The forced grant
  // at E2 takes the last free slot, so W stays first in its class but cannot issue. Woken stores
  // on port 1 and on a port after W, whose tokens arrive by message one edge after W's, must then
  // be granted in round robin order from W, the later port first.
  task automatic forced_grant_order(input int target, input int free_lead, input int later_port, inout int checked);
    int grant_ports [8] = '{1, 2, 1, 3, 4, 5, 6, 7};
    int late_ports [2];
    int others [3];
    int woken [8];
    int wake_token [8];
    int late [2];
    int late_token [2];
    int producer;
    int waiter;
    int plain;
    int token;
    int base;
    int first_select;
    int accept_edge;
    late_ports = '{later_port, 1};
    for (int index = 0; index < 3; index++) others[index] = index < target ? index : index + 1;
    for (int channel = 0; channel < CHANNELS; channel++) channel_ready_percent[channel] = channel == target ? 100 : 0;

    token = bench::allocate_token();
    producer = bench::directed_op(7, others[0], 1'b1);
    bench::set_release(producer, token);
    waiter = bench::directed_op(2, target, 1'b0);
    bench::set_wait(waiter, token, 1'b1);
    for (int index = 0; index < 8; index++) begin
      wake_token[index] = bench::allocate_token();
      woken[index] = bench::directed_op(grant_ports[index], target, index == 7 ? 1'b0 : 1'b1);
      bench::set_wait(woken[index], wake_token[index], 1'b1);
    end
    for (int index = 0; index < 2; index++) begin
      late_token[index] = bench::allocate_token();
      late[index] = bench::directed_op(late_ports[index], target, 1'b1);
      bench::set_wait(late[index], late_token[index], 1'b1);
    end
    plain = bench::directed_op(0, target, 1'b0);

    bench::queue_op(producer);
    for (int index = 0; index < 8; index++) begin
      bench::queue_op(woken[index]);
      if (grant_ports[index] == 2) bench::queue_op(waiter);
    end
    foreach (late[index]) bench::queue_op(late[index]);
    bench::queue_op(plain);
    cycles(20);

    base = cycle + 5;
    first_select = base + 4;
    accept_edge = first_select + 8;
    for (int step = base - 3; step <= base + 12; step++) begin
      wait_for_cycle(step);
      if (step == base)
        for (int index = 0; index < 8; index++) send_message(0, wake_token[index]);
      if (step == first_select - free_lead - 2 || step == accept_edge + 2 - free_lead - 2)
        response_order[target].push_back(held_loads.pop_front());
      if (step == accept_edge - 2) channel_pulse[others[0]] = 1'b1;
      if (step == accept_edge - 1) begin
        send_message(0, late_token[0]);
        send_message(1, late_token[1]);
      end
    end
    foreach (late[index]) wait_until_seen(late[index], 300);
    wait_until_seen(plain, 300);
    response_order[target].push_back(held_loads.pop_front());
    wait_until_seen(waiter, 300);

    if (op_accept[producer] != accept_edge || tok_accept_cycle[0] != accept_edge + 1 || tok_accept_cycle[1] != accept_edge + 1)
      bench::error($sformatf("forced grant order case: producer accepted at cycle %0d and the late messages at cycles %0d and %0d, planned %0d and %0d",
                             op_accept[producer], tok_accept_cycle[0], tok_accept_cycle[1], accept_edge, accept_edge + 1));

    // Only a forced grant at E2 leaves W first with no slot.
    if (op_seen[plain] - 1 == accept_edge + 3 && op_seen[waiter] > op_seen[late[1]]) begin
      checked++;
      if (op_accept[late[0]] > op_accept[late[1]])
        bench::error($sformatf("ch%0d granted the woken store on port 1 before the one on port %0d, after a forced grant that left W on port 2 first",
                               target, later_port));
    end
    held_loads.push_back(woken[7]);
    held_loads.push_back(plain);
    held_loads.push_back(waiter);
  endtask

  task automatic turnaround_forced_grant(input int target);
    int checked;
    channel_scripted[target] = 1'b1;
    held_loads.delete();
    for (int index = 0; index < SLOTS; index++) begin
      held_loads.push_back(bench::directed_op(1 + index % 6, target, 1'b0));
      bench::queue_op(held_loads[index]);
    end
    foreach (held_loads[index]) wait_until_accepted(held_loads[index], 600);
    for (int all_late = 0; all_late < 2; all_late++)
      for (int free_lead = 2; free_lead <= 4; free_lead++) forced_grant_round(target, free_lead, all_late);
    for (int later_port = 3; later_port < PORTS; later_port++) begin
      checked = 0;
      for (int free_lead = 2; free_lead <= 4; free_lead++) forced_grant_order(target, free_lead, later_port, checked);
      if (checked == 0)
        bench::error($sformatf("ch%0d: no forced grant at E2 left W on port 2 without a slot, with a woken store on port %0d", target,
                               later_port));
    end
    channel_scripted[target] = 1'b0;
    held_loads.delete();
    set_channels(100);
    wait_idle(3000);
  endtask

  // Waiter W sits behind a store to a channel without credit. The acceptance of the producer P
  // on that channel returns the credit, the store is granted one edge later and W becomes the
  // head just as its token is set, while seven ports stream plain operations to W's channel.
  task automatic turnaround_head_with_token();
    int channel;
    int other;
    int waiter_port;
    int feeder;
    int token;
    int producer;
    int front;
    int waiter;
    int worst;
    worst = -1;
    for (int round = 0; round < 8; round++) begin
      channel = bench::random_below(CHANNELS);
      other = (channel + 1 + bench::random_below(CHANNELS - 1)) % CHANNELS;
      waiter_port = bench::random_below(PORTS);
      feeder = (waiter_port + 1 + bench::random_below(PORTS - 1)) % PORTS;
      token = bench::allocate_token();
      channel_ready_percent[other] = 0;
      producer = bench::directed_op(feeder, other, 1'b1);
      bench::set_release(producer, token);
      bench::queue_op(producer);
      for (int index = 0; index < 2; index++) bench::queue_op(bench::directed_op(feeder, other, 1'b1));
      wait_until_seen(producer, 100);
      cycles(6);
      front = bench::directed_op(waiter_port, other, 1'b1);
      waiter = bench::directed_op(waiter_port, channel, bench::chance(50));
      bench::set_wait(waiter, token, 1'b1);
      bench::queue_op(front);
      bench::queue_op(waiter);
      for (int port = 0; port < PORTS; port++)
        if (port != waiter_port)
          for (int index = 0; index < 16; index++) bench::queue_op(bench::directed_op(port, channel, bench::chance(60)));
      cycles(8 + bench::random_below(8));
      channel_pulse[other] = 1'b1;
      wait_until_seen(waiter, 300);
      bench::record_turnaround(waiter, producer, "waiter reaching its head as its token is set");
      if (op_seen[waiter] - 1 - op_accept[producer] > worst) worst = op_seen[waiter] - 1 - op_accept[producer];
      set_channels(100);
      wait_idle(1000);
    end
    $display("waiter reaching its head as its token is set, against seven streams: worst turnaround %0d cycles", worst);
  endtask

  task automatic run_turnaround();
    set_channels(100);
    set_sinks(100);
    latency_min = 1;
    latency_max = 4;
    port_gap_percent = 0;
    tok_gap_percent = 0;
    turnaround_against_streams();
    turnaround_chain();
    turnaround_round_robin();
    for (int channel = 0; channel < CHANNELS; channel++) turnaround_forced_grant(channel);
    turnaround_head_with_token();
    $display("worst turnaround: %s", worst_case);
    $display("FIGURE token_turnaround_cycles %0d", worst_turnaround);
    check_counters();
  endtask

  // RUN: LATENCY
  task automatic release_holds();
    for (int channel = 0; channel < CHANNELS; channel++) channel_hold[channel] = 1'b0;
  endtask

  task automatic latency_four_lanes();
    int port;
    int order [4];
    int loads [4];
    logic [31:0] shuffled;
    for (int round = 0; round < 8; round++) begin
      port = bench::random_below(PORTS);
      shuffled = bench::permutation(4);
      for (int index = 0; index < 4; index++) order[index] = int'(shuffled[4*index +: 4]);
      if (round % 2 == 0) begin
        order[0] = 3;
        for (int index = 1; index < 4; index++) order[index] = index - 1;
      end
      for (int channel = 0; channel < CHANNELS; channel++) channel_hold[channel] = 1'b1;
      for (int index = 0; index < 4; index++) begin
        loads[index] = bench::directed_op(port, order[index], 1'b0);
        bench::queue_op(loads[index]);
      end
      for (int index = 0; index < 4; index++) wait_until_accepted(loads[index], 200);
      for (int index = 0; index < 4; index++) response_order[order[index]].push_back(loads[index]);
      if (round % 4 == 3) begin
        for (int index = 1; index < 4; index++) channel_hold[order[index]] = 1'b0;
        cycles(1);
        channel_hold[order[0]] = 1'b0;
      end else begin
        release_holds();
      end
      wait_idle(500);
      if (round % 4 != 3)
        for (int index = 1; index < 4; index++)
          if (op_response[loads[index]] != op_response[loads[0]])
            bench::error("four responses for one queue were not accepted in one cycle");
      bench::expect_measured(loads[0], "four lanes to one queue");
    end
  endtask

  task automatic latency_busy_lane();
    int head_port;
    int busy_port;
    int channel;
    int head;
    int burst [$];
    for (int round = 0; round < 4; round++) begin
      head_port = bench::random_below(PORTS);
      busy_port = (head_port + 1 + bench::random_below(PORTS - 1)) % PORTS;
      channel = bench::random_below(CHANNELS);
      channel_hold[channel] = 1'b1;
      sink_ready_percent[busy_port] = 0;
      burst.delete();
      for (int index = 0; index < 16; index++) begin
        burst.push_back(bench::directed_op(busy_port, channel, 1'b0));
        bench::queue_op(burst[index]);
      end
      head = bench::directed_op(head_port, channel, 1'b0);
      bench::queue_op(head);
      wait_until_accepted(head, 300);
      foreach (burst[index]) begin
        wait_until_accepted(burst[index], 300);
        if (index == 4 * round + 3 && round < 3) response_order[channel].push_back(head);
        response_order[channel].push_back(burst[index]);
      end
      if (round == 3) response_order[channel].push_back(head);
      channel_hold[channel] = 1'b0;
      cycles(40);
      bench::expect_measured(head, "head response behind a busy lane");
      sink_ready_percent[busy_port] = 100;
      wait_idle(1000);
    end
  endtask

  task automatic latency_flooded_queue();
    int head_port;
    int flood_port;
    int channel;
    int head;
    int flood [CHANNELS][$];
    for (int round = 0; round < 3; round++) begin
      head_port = bench::random_below(PORTS);
      flood_port = (head_port + 1 + bench::random_below(PORTS - 1)) % PORTS;
      channel = bench::random_below(CHANNELS);
      for (int lane = 0; lane < CHANNELS; lane++) begin
        channel_hold[lane] = 1'b1;
        flood[lane].delete();
      end
      sink_ready_percent[flood_port] = 60;
      for (int index = 0; index < 64; index++) begin
        flood[index % CHANNELS].push_back(bench::directed_op(flood_port, index % CHANNELS, 1'b0));
        bench::queue_op(flood[index % CHANNELS][index / CHANNELS]);
      end
      head = bench::directed_op(head_port, channel, 1'b0);
      bench::queue_op(head);
      wait_until_accepted(head, 400);
      for (int lane = 0; lane < CHANNELS; lane++)
        for (int index = 0; index < flood[lane].size(); index++) begin
          wait_until_accepted(flood[lane][index], 400);
          if (lane == channel && index == 6) response_order[lane].push_back(head);
          response_order[lane].push_back(flood[lane][index]);
        end
      release_holds();
      wait_idle(1000);
      bench::expect_measured(head, "head response while another queue is flooded");
      sink_ready_percent[flood_port] = 100;
    end
  endtask

  // Queue 0's oldest load stays in its bank while lanes 0, 1 and 3 return its later loads
  // every cycle, so its results pile up in the reorder buffer and the pool. Lane 2 carries only
  // heads of queue 5, each offered once the one before has been delivered. The first head of
  // each round is offered one cycle later into the flood than in the round before, so that the
  // rounds together meet every phase of a credit that the flood holds down.
  task automatic latency_shared_credit();
    localparam int ROUNDS = 12;
    localparam int FLOOD = 60;
    localparam int HEADS = 2;
    int flood_channels [3] = '{0, 1, 3};
    int oldest;
    int flood [$];
    int heads [$];
    int last_flood;
    int worst;
    int measured;
    worst = -1;
    measured = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int channel = 0; channel < CHANNELS; channel++) channel_hold[channel] = 1'b1;
      channel_scripted[2] = 1'b1;
      flood.delete();
      heads.delete();
      oldest = bench::directed_op(0, 0, 1'b0);
      op_withheld[oldest] = 1'b1;
      bench::queue_op(oldest);
      for (int index = 0; index < FLOOD; index++) begin
        flood.push_back(bench::directed_op(0, flood_channels[index % 3], 1'b0));
        bench::queue_op(flood[index]);
      end
      for (int index = 0; index < HEADS; index++) begin
        heads.push_back(bench::directed_op(5, 2, 1'b0));
        bench::queue_op(heads[index]);
      end
      foreach (flood[index]) wait_until_accepted(flood[index], 600);
      foreach (heads[index]) wait_until_accepted(heads[index], 600);

      release_holds();
      cycles(10 + round);
      foreach (heads[index]) begin
        response_order[2].push_back(heads[index]);
        wait_delivered(heads[index], 300);
        cycles(bench::random_below(7));
      end
      last_flood = -1;
      foreach (flood[index]) if (op_response[flood[index]] > last_flood) last_flood = op_response[flood[index]];
      if (last_flood >= 0 && last_flood <= op_offer[heads[HEADS-1]])
        bench::error($sformatf("the flood of queue 0 ended at cycle %0d, before the last head of queue 5 was offered", last_flood));
      op_withheld[oldest] = 1'b0;
      channel_scripted[2] = 1'b0;
      wait_idle(2000);
      foreach (heads[index]) begin
        bench::expect_measured(heads[index], "head of queue 5 beside a flooded queue 0");
        if (op_latency[heads[index]] > worst) worst = op_latency[heads[index]];
        if (op_latency[heads[index]] >= 0) measured++;
      end
    end
    $display("queue 5 heads on lane 2 beside a flood of queue 0: worst latency %0d cycles from the offer over %0d heads", worst,
             measured);
  endtask

  // Queue 0 holds slots 10 to 130 of its ring. Lanes 2, 1 and 0 return slots 10, 11 and 12 in
  // one cycle, which leaves 11 and 12 in the pool, and lane 0 then returns the rest one a cycle.
  task automatic latency_pool_head();
    localparam int FIRST_SLOT = 10;
    localparam int LOADS = 121;
    int pad;
    int loads [$];
    int gap;
    int first;
    int last;
    pad = (FIRST_SLOT - loads_taken[0] % SLOTS + SLOTS) % SLOTS;
    for (int index = 0; index < pad; index++) bench::queue_op(bench::directed_op(0, bench::random_below(CHANNELS), 1'b0));
    wait_idle(1000);

    for (int channel = 0; channel < CHANNELS; channel++) channel_hold[channel] = 1'b1;
    for (int index = 0; index < LOADS; index++) begin
      loads.push_back(bench::directed_op(0, index == 0 ? 2 : index == 1 ? 1 : 0, 1'b0));
      bench::queue_op(loads[index]);
    end
    foreach (loads[index]) wait_until_accepted(loads[index], 600);
    response_order[2].push_back(loads[0]);
    response_order[1].push_back(loads[1]);
    for (int index = 2; index < LOADS; index++) response_order[0].push_back(loads[index]);
    release_holds();
    wait_idle(2000);

    if (op_response[loads[1]] != op_response[loads[0]] || op_response[loads[2]] != op_response[loads[0]])
      bench::error("slots 10, 11 and 12 of queue 0 were not accepted in one cycle");
    bench::expect_measured(loads[0], "pool head behind the lowest lane");
    gap = 0;
    for (int index = 1; index < LOADS; index++)
      if (op_delivered[loads[index]] - op_delivered[loads[index-1]] > gap) gap = op_delivered[loads[index]] - op_delivered[loads[index-1]];
    first = op_delivered[loads[0]];
    last = op_delivered[loads[LOADS-1]];
    $display("pool head behind the lowest lane: %0d results on rsp0 in %0d cycles, longest gap %0d cycles", LOADS, last - first + 1, gap);
    if (gap > STALL_LIMIT)
      bench::error($sformatf("rsp0 stalled for %0d cycles between results of a stream that lane 0 returned one a cycle", gap));
  endtask

  // A later result of queue 0 waits in the share of one lane while the head result arrives on
  // another lane, and the next head arrives on the same lane two cycles later. The waiting entry
  // is offered each time, loses to both heads and must be kept for a later offer. Its distance
  // from the head is a power of two from 2 to 64, and the head slot has that bit clear, so the
  // entry's slot differs from the head in that bit alone.
  task automatic latency_pool_offer(input int share, input int bit_index);
    int distance;
    int others [3];
    int pad;
    int head;
    int next;
    int entry;
    int first;
    int second;
    int fillers [$];
    int base;
    distance = 1 << bit_index;
    for (int index = 0, lane = 0; lane < CHANNELS; lane++) if (lane != share) others[index++] = lane;
    pad = 0;
    while (((loads_taken[0] + pad) % SLOTS) & distance) pad++;
    for (int index = 0; index < pad; index++) bench::queue_op(bench::directed_op(0, bench::random_below(CHANNELS), 1'b0));
    wait_idle(1000);

    for (int channel = 0; channel < CHANNELS; channel++) channel_scripted[channel] = 1'b1;
    head = bench::directed_op(0, others[2], 1'b0);
    next = bench::directed_op(0, share, 1'b0);
    bench::queue_op(head);
    bench::queue_op(next);
    for (int index = 2; index < distance; index++) begin
      fillers.push_back(bench::directed_op(0, fillers.size() % CHANNELS, 1'b0));
      bench::queue_op(fillers[fillers.size()-1]);
    end
    entry = bench::directed_op(0, share, 1'b0);
    first = bench::directed_op(0, others[0], 1'b0);
    second = bench::directed_op(0, others[1], 1'b0);
    bench::queue_op(entry);
    bench::queue_op(first);
    bench::queue_op(second);
    wait_until_accepted(second, 600);
    cycles(4);

    // A response put in order at cycle n is accepted at edge n + 2. The first two meet at E3, so
    // one of them waits in the pool and is offered at the entry's E3, which puts the entry in its
    // share. The head then arrives two cycles after the entry and the next head two more.
    base = cycle + 2;
    for (int step = base; step <= base + 6; step++) begin
      wait_for_cycle(step);
      if (step == base) begin
        response_order[others[0]].push_back(first);
        response_order[others[1]].push_back(second);
      end
      if (step == base + 2) response_order[share].push_back(entry);
      if (step == base + 4) response_order[others[2]].push_back(head);
      if (step == base + 6) response_order[share].push_back(next);
    end
    cycles(10);
    foreach (fillers[index]) response_order[index % CHANNELS].push_back(fillers[index]);
    for (int channel = 0; channel < CHANNELS; channel++) channel_scripted[channel] = 1'b0;

    if (op_response[entry] != base + 4 || op_response[head] != base + 6 || op_response[next] != base + 8)
      bench::error($sformatf("pool offer case: responses taken at cycles %0d, %0d and %0d, planned %0d, %0d and %0d",
                             op_response[entry], op_response[head], op_response[next], base + 4, base + 6, base + 8));
    while (op_delivered[entry] < 0 && cycle < base + 300 && !stop_requested) cycles(1);
    if (op_delivered[entry] < 0)
      bench::error($sformatf("%s waited in the share of lane %0d, %0d slots after the head, and never reached rsp0",
                             bench::op_text(entry), share, distance));
    wait_idle(1000);
  endtask

  // One lane returns eight later loads of a queue while the lane numbered one below it returns
  // 32 more. That lane's share comes first for the queue in three cycles of four, so most of
  // the eight wait in the share of the first lane. The oldest load is let through one or two
  // cycles after the last of the eight is taken, and each waiting entry becomes the queue's head
  // as the drain reaches it. It is picked in that cycle, written in the next and read in the one
  // after, so the results leave the port with no gap over STALL_LIMIT.
  task automatic latency_pool_heads(input int share, input int port, input int lag, output int worst);
    int ahead;
    int oldest;
    int own [$];
    int other [$];
    int loads [$];
    int pending;
    int gap;
    int where;
    ahead = (share + CHANNELS - 1) % CHANNELS;
    for (int channel = 0; channel < CHANNELS; channel++) channel_hold[channel] = 1'b1;
    oldest = bench::directed_op(port, (share + 1) % CHANNELS, 1'b0);
    op_withheld[oldest] = 1'b1;
    loads.push_back(oldest);
    for (int index = 0; index < 8; index++) begin
      own.push_back(bench::directed_op(port, share, 1'b0));
      loads.push_back(own[index]);
    end
    for (int index = 0; index < 32; index++) begin
      other.push_back(bench::directed_op(port, ahead, 1'b0));
      loads.push_back(other[index]);
    end
    foreach (loads[index]) bench::queue_op(loads[index]);
    foreach (loads[index]) wait_until_accepted(loads[index], 600);

    foreach (own[index]) response_order[share].push_back(own[index]);
    foreach (other[index]) response_order[ahead].push_back(other[index]);
    release_holds();
    do begin
      cycles(1);
      pending = 0;
      foreach (own[index]) if (op_response[own[index]] < 0) pending++;
    end while (pending > 0 && !stop_requested);
    cycles(lag);
    op_withheld[oldest] = 1'b0;
    wait_idle(2000);

    worst = 0;
    where = 0;
    for (int index = 1; index < loads.size(); index++) begin
      gap = op_delivered[loads[index]] - op_delivered[loads[index-1]];
      if (gap > worst) begin
        worst = gap;
        where = index;
      end
    end
    if (worst > STALL_LIMIT)
      bench::error($sformatf("rsp%0d stalled for %0d cycles before %s, with the rest of the queue waiting in the write pool",
                             port, worst, bench::op_text(loads[where])));
  endtask

  // Two lanes return later loads of one queue as fast as their readies allow while its oldest
  // load is held back, so both shares hold entries of the queue and take turns for its port.
  // The share that goes first rotates every cycle, so neither lane may stall while the other
  // streams.
  task automatic latency_lane_turns();
    localparam int LOADS = 24;
    int pairs [6][2] = '{'{0, 1}, '{1, 2}, '{2, 3}, '{3, 0}, '{0, 2}, '{1, 3}};
    int lanes [2];
    int port;
    int spare;
    int oldest;
    int loads [2][$];
    int taken [$];
    int start;
    int finish;
    int last;
    int gap [2];
    foreach (pairs[round]) begin
      lanes[0] = pairs[round][0];
      lanes[1] = pairs[round][1];
      port = bench::random_below(PORTS);
      spare = 0;
      while (spare == lanes[0] || spare == lanes[1]) spare++;
      for (int side = 0; side < 2; side++) begin
        channel_hold[lanes[side]] = 1'b1;
        loads[side].delete();
      end
      oldest = bench::directed_op(port, spare, 1'b0);
      op_withheld[oldest] = 1'b1;
      bench::queue_op(oldest);
      for (int index = 0; index < 2 * LOADS; index++) begin
        loads[index % 2].push_back(bench::directed_op(port, lanes[index % 2], 1'b0));
        bench::queue_op(loads[index % 2][index / 2]);
      end
      for (int side = 0; side < 2; side++) foreach (loads[side][index]) wait_until_accepted(loads[side][index], 400);
      cycles(10);
      start = cycle;
      release_holds();
      cycles(4 * LOADS + 100);

      // Waits count until the first lane has returned all its loads.
      finish = -1;
      for (int side = 0; side < 2; side++) begin
        last = -1;
        foreach (loads[side][index]) begin
          if (op_response[loads[side][index]] < 0) last = cycle;
          else if (op_response[loads[side][index]] > last) last = op_response[loads[side][index]];
        end
        if (finish < 0 || last < finish) finish = last;
      end
      for (int side = 0; side < 2; side++) begin
        taken.delete();
        foreach (loads[side][index])
          if (op_response[loads[side][index]] >= 0 && op_response[loads[side][index]] <= finish)
            taken.push_back(op_response[loads[side][index]]);
        taken.push_back(finish);
        taken.sort();
        last = start;
        gap[side] = 0;
        foreach (taken[index]) begin
          if (taken[index] - last > gap[side]) gap[side] = taken[index] - last;
          last = taken[index];
        end
        if (gap[side] > TURN_LIMIT)
          bench::error($sformatf("ch%0d took no response for %0d cycles while ch%0d returned later loads of queue %0d", lanes[side],
                                 gap[side], lanes[1 - side], port));
      end
      $display("lanes %0d and %0d returning later loads of queue %0d: longest waits for a response %0d and %0d cycles", lanes[0],
               lanes[1], port, gap[0], gap[1]);
      op_withheld[oldest] = 1'b0;
      wait_idle(2000);
    end
  endtask

  task automatic latency_load_stream();
    int stream [$];
    int first;
    int last;
    int issued;
    int fewest;
    for (int index = 0; index < 96; index++) begin
      stream.push_back(bench::directed_op(0, index % CHANNELS, 1'b0));
      bench::queue_op(stream[index]);
    end
    wait_idle(1000);

    // Fewest loads accepted in any 64 cycles of the stream, at least two in three
    first = op_accept[stream[0]];
    last = op_accept[stream[stream.size()-1]];
    fewest = stream.size();
    for (int start = first; start + 63 <= last; start++) begin
      issued = 0;
      foreach (stream[index]) if (op_accept[stream[index]] >= start && op_accept[stream[index]] < start + 64) issued++;
      if (issued < fewest) fewest = issued;
    end
    $display("load stream on port 0: at least %0d of 64 cycles issued a load", fewest);
    if (fewest < 42) bench::error($sformatf("port 0 issued %0d loads in 64 cycles of an independent stream", fewest));
  endtask

  // The oldest load of a queue is held in its channel while its 60 later loads return at once on
  // random lanes, and it is let go 0 to 39 cycles after them. Three or four lanes then offer the
  // queue more than its one write a cycle, and each later load is measured as it becomes the
  // head. The step runs only with +flood, which the listed latency run sets.
  task automatic latency_head_into_flood();
    localparam int ROUNDS = 64;
    localparam int LOADS = 60;
    int port;
    int head;
    int flood [$];
    int delay;
    int measured;
    int worst;
    measured = 0;
    worst = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      port = bench::random_below(PORTS);
      for (int channel = 0; channel < CHANNELS; channel++) channel_hold[channel] = 1'b1;
      head = bench::directed_op(port, round % CHANNELS, 1'b0);
      op_withheld[head] = 1'b1;
      bench::queue_op(head);
      flood.delete();
      for (int index = 0; index < LOADS; index++) begin
        flood.push_back(bench::directed_op(port, bench::random_below(CHANNELS), 1'b0));
        bench::queue_op(flood[index]);
      end
      wait_until_accepted(head, 400);
      foreach (flood[index]) wait_until_accepted(flood[index], 400);

      release_holds();
      delay = bench::random_below(40);
      cycles(delay);
      op_withheld[head] = 1'b0;
      wait_idle(2000);
      bench::expect_measured(head, "head released into a flood of its own queue");

      flood.push_front(head);
      foreach (flood[index])
        if (op_latency[flood[index]] >= 0) begin
          measured++;
          if (op_latency[flood[index]] > worst) worst = op_latency[flood[index]];
        end
    end
    $display("queues flooded with later loads before their head: worst latency %0d cycles over %0d measured loads in %0d rounds",
             worst, measured, ROUNDS);
  endtask

  // Loads of one port until its next load takes the given reorder slot
  task automatic pad_to_slot(input int port, input int slot);
    int pad;
    wait_idle(1000);
    pad = (slot - loads_taken[port] % SLOTS + SLOTS) % SLOTS;
    for (int index = 0; index < pad; index++) bench::queue_op(bench::directed_op(port, bench::random_below(CHANNELS), 1'b0));
    wait_idle(1000);
  endtask

  // Queue q sends 96 loads, its oldest to channel 3, and queue q + 1 sends 48 to channels 1
  // and 2. Lanes 1 to 3 return later loads of q for flood_cycles, then lanes 1 and 2 turn to
  // later loads of q + 1 for 8 cycles while lane 3 goes on with q, and lane 3 then offers the
  // head of q. Each lane offers its oldest load not yet returned in every cycle.
  task automatic latency_earlier_flood(input int queue, input int flood_cycles, output int latency);
    int other;
    int id;
    int head;
    int waited;
    int loads [$];
    int own [CHANNELS][$];
    int rival [CHANNELS][$];
    other = (queue + 1) % PORTS;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_hold[channel] = 1'b1;
      own[channel].delete();
      rival[channel].delete();
    end
    for (int index = 0; index < 96; index++) begin
      id = bench::directed_op(queue, (index + 3) % CHANNELS, 1'b0);
      if (index == 0) head = id;
      else own[(index + 3) % CHANNELS].push_back(id);
      loads.push_back(id);
    end
    for (int index = 0; index < 48; index++) begin
      id = bench::directed_op(other, 1 + index % 2, 1'b0);
      if (index > 0) rival[1 + index % 2].push_back(id);
      loads.push_back(id);
    end
    foreach (loads[index]) bench::queue_op(loads[index]);
    foreach (loads[index]) wait_until_accepted(loads[index], 600);
    cycles(20);

    // Flood of q on lanes 1 to 3
    for (int channel = 1; channel < CHANNELS; channel++) begin
      channel_scripted[channel] = 1'b1;
      foreach (own[channel][index]) response_order[channel].push_back(own[channel][index]);
      channel_hold[channel] = 1'b0;
    end
    cycles(flood_cycles);

    // Lanes 1 and 2 turn to q + 1, whose oldest stays in bank 1
    for (int channel = 1; channel < 3; channel++) begin
      response_order[channel].delete();
      foreach (rival[channel][index]) response_order[channel].push_back(rival[channel][index]);
    end
    cycles(8);

    // Head of q on lane 3
    response_order[3].delete();
    response_order[3].push_back(head);
    wait_delivered(head, 300);
    latency = op_latency[head];
    bench::expect_measured(head, "head behind another lane's earlier flood");
    $display("queue %0d head on lane 3 after %0d cycles of flood: taken %0d cycles after its offer, latency %0d cycles", queue,
             flood_cycles, op_response[head] - op_offer[head], latency);

    // The rest returns one lane at a time once the shares have emptied, so that no later head
    // meets a flood of its own queue here.
    for (int channel = 1; channel < CHANNELS; channel++) response_order[channel].delete();
    cycles(40);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_scripted[channel] = 1'b0;
      channel_hold[channel] = 1'b0;
      waited = 0;
      while ((channel_waiting[channel].size() > 0 || channel_presented[channel] != -1) && !stop_requested) begin
        cycles(1);
        waited++;
        if (waited > 400) bench::fatal($sformatf("ch%0d did not return its held responses in 400 cycles", channel));
      end
      channel_hold[channel] = 1'b1;
    end
    release_holds();
    wait_idle(1000);
  endtask

  // Queue q sends 128 loads, the i-th to channel i mod 4. The banks hold them until all are
  // accepted and then return each response 1 to 40 cycles after the release, each bank in a
  // random order, so heads keep arriving on lanes that also carry later loads of q.
  task automatic latency_every_lane_flood(input int queue, output int worst);
    int id;
    int measured;
    int held;
    int longest;
    int loads [$];
    for (int channel = 0; channel < CHANNELS; channel++) channel_hold[channel] = 1'b1;
    for (int index = 0; index < 128; index++) begin
      loads.push_back(bench::directed_op(queue, index % CHANNELS, 1'b0));
      bench::queue_op(loads[index]);
    end
    foreach (loads[index]) wait_until_accepted(loads[index], 600);
    foreach (loads[index]) op_due[loads[index]] = cycle + 1 + bench::random_below(40);
    release_holds();
    wait_idle(2000);

    worst = -1;
    measured = 0;
    held = 0;
    longest = 0;
    foreach (loads[index]) begin
      id = loads[index];
      if (op_latency[id] < 0) continue;
      measured++;
      if (op_latency[id] > worst) worst = op_latency[id];
      if (op_response[id] > op_offer[id]) held++;
      if (op_response[id] - op_offer[id] > longest) longest = op_response[id] - op_offer[id];
    end
    $display("queue %0d flooded on every lane: worst latency %0d cycles over %0d heads, %0d taken after a wait for chN_rsp_ready of up to %0d cycles",
             queue, worst, measured, held, longest);
  endtask

  // Lane 0 returns the oldest loads of queues 0 and 1 in turn, one a cycle, so that each is its
  // queue's head and queues 0 and 1 take their ports in alternate cycles. Beside the first two,
  // lane 3 returns a later load of each, and beside lane 1 a later load of queue 2, so three
  // entries wait in share 3. The share offers only its entries of queues 0 and 1, each in a cycle
  // in which a head takes the port, which leaves it 5 free entries. Lane 3 then takes two later
  // loads of queue 2 and the only load of queue 5 back to back. In the next cycle the demand is
  // 5 and nothing is on offer, so ch3_rsp_ready falls for one cycle, although the entry that the
  // bank read last holds its queue's head.
  task automatic latency_kept_entry();
    localparam int STREAM = 24;
    int stream [2][$];
    int held [3];
    int later [2];
    int rival;
    int waiting;
    int extra [2];
    int head;
    int base;
    bit ready_at [40];
    for (int channel = 0; channel < CHANNELS; channel++) channel_scripted[channel] = 1'b1;
    for (int queue = 0; queue < 2; queue++) begin
      stream[queue].delete();
      for (int index = 0; index < STREAM; index++) begin
        stream[queue].push_back(bench::directed_op(queue, 0, 1'b0));
        bench::queue_op(stream[queue][index]);
      end
      held[queue] = bench::directed_op(queue, 2, 1'b0);
      later[queue] = bench::directed_op(queue, 3, 1'b0);
      bench::queue_op(held[queue]);
      bench::queue_op(later[queue]);
    end
    held[2] = bench::directed_op(2, 2, 1'b0);
    rival = bench::directed_op(2, 1, 1'b0);
    waiting = bench::directed_op(2, 3, 1'b0);
    extra[0] = bench::directed_op(2, 3, 1'b0);
    extra[1] = bench::directed_op(2, 3, 1'b0);
    head = bench::directed_op(5, 3, 1'b0);
    bench::queue_op(held[2]);
    bench::queue_op(rival);
    bench::queue_op(waiting);
    foreach (extra[index]) bench::queue_op(extra[index]);
    bench::queue_op(head);
    wait_until_accepted(head, 600);
    foreach (extra[index]) wait_until_accepted(extra[index], 600);
    wait_until_accepted(later[1], 600);
    cycles(4);

    base = cycle + 2;
    for (int step = base; step < base + 40; step++) begin
      wait_for_cycle(step);
      ready_at[step - base] = ch_rsp_ready[3];
      if (step == base) begin
        for (int index = 0; index < STREAM; index++)
          for (int queue = 0; queue < 2; queue++) response_order[0].push_back(stream[queue][index]);
        foreach (later[index]) response_order[3].push_back(later[index]);
      end
      if (step == base + 6) begin
        response_order[1].push_back(rival);
        response_order[3].push_back(waiting);
      end
      if (step == base + 12) begin
        foreach (extra[index]) response_order[3].push_back(extra[index]);
        response_order[3].push_back(head);
      end
    end

    if (op_response[later[0]] != op_response[stream[0][0]] || op_response[later[1]] != op_response[stream[1][0]]
        || op_response[waiting] != op_response[rival] || op_response[extra[1]] != op_response[extra[0]] + 1
        || op_response[head] != op_response[extra[0]] + 2 || op_response[head] > base + 36)
      bench::error($sformatf("kept entry case: responses taken at cycles %0d %0d %0d %0d %0d %0d, planned in pairs and then one a cycle",
                             op_response[later[0]], op_response[later[1]], op_response[waiting], op_response[extra[0]],
                             op_response[extra[1]], op_response[head]));
    else begin
      $display("head of queue 5 on lane 3 with 5 free entries in share 3: taken at cycle %0d, ch3_rsp_ready %0b%0b%0b from then on",
               op_response[head], ready_at[op_response[head] - base], ready_at[op_response[head] + 1 - base],
               ready_at[op_response[head] + 2 - base]);
      if (ready_at[op_response[head] + 1 - base] || !ready_at[op_response[head] + 2 - base])
        bench::error($sformatf("ch3_rsp_ready %0b%0b%0b from the edge that took %s, with 5 free entries in share 3 and a demand of 5 after it; expected 101",
                               ready_at[op_response[head] - base], ready_at[op_response[head] + 1 - base],
                               ready_at[op_response[head] + 2 - base], bench::op_text(head)));
    end
    foreach (held[index]) response_order[2].push_back(held[index]);
    for (int channel = 0; channel < CHANNELS; channel++) channel_scripted[channel] = 1'b0;
    wait_idle(1000);
  endtask

  // Share N is filled to its kept entry. Lane S returns the heads of queues A and B in turn, and
  // lane N one later load of each beside the first two, which stay because each is offered in a
  // cycle in which a head of its queue takes the port. Lane N then returns five later loads of
  // queues C and D beside their heads on lanes U and V. The share always has an entry of queue A
  // or B to offer ahead of them, so it keeps all five and its ready falls with one entry free.
  // Lane N then offers the only load of queue R, and when its own credit raises the ready the
  // channel replaces it by a later load of queue Q, taken at the edge that takes the oldest load
  // of Q on lane U. The later load loses its port and takes the eighth entry. With distance 1 it
  // becomes the head two edges later and must leave rspQ within STALL_LIMIT cycles of the load
  // before it. With distance 2 a held load of Q lies between them. A withdrawal round drops the
  // offer of R for one edge instead. Lanes S, U and V follow N (lanes). A and B are queues 0 and
  // 1, and C, D, Q and R are drawn from 2 to 7 (queues). A given R (head_queue) leaves A and B
  // the two lowest other queues, because a share offers its lowest queue first.
  task automatic latency_swapped_head(input int share, input int distance, input int parity, input bit withdraw,
                                      input int head_queue, output int gap);
    localparam int STREAM = 16;
    int lanes [3];
    int streams [2];
    int queues [4];
    int rest [$];
    int pick;
    logic [31:0] order;
    int stream [$];
    int later [2];
    int heads [2][$];
    int fillers [$];
    int held [$];
    int all [$];
    int oldest;
    int entry;
    int swapped;
    int base;
    bit planned;
    for (int index = 0; index < 3; index++) lanes[index] = (share + 1 + index) % CHANNELS;
    if (head_queue < 0) begin
      streams = '{0, 1};
      order = bench::permutation(6);
      for (int index = 0; index < 4; index++) queues[index] = 2 + int'(order[4*index +: 4]);
    end else begin
      for (int queue = 0; queue < PORTS; queue++) if (queue != head_queue) rest.push_back(queue);
      streams = '{rest[0], rest[1]};
      order = bench::permutation(5);
      for (int index = 0; index < 3; index++) begin
        pick = 2 + int'(order[4*index +: 4]);
        queues[index] = rest[pick];
      end
      queues[3] = head_queue;
    end
    if (loads_taken[queues[2]] % 2 != parity)
      bench::queue_op(bench::directed_op(queues[2], bench::random_below(CHANNELS), 1'b0));
    wait_idle(1000);

    // Loads of each port in slot order
    for (int channel = 0; channel < CHANNELS; channel++) channel_scripted[channel] = 1'b1;
    for (int index = 0; index < 2 * STREAM; index++) stream.push_back(bench::directed_op(streams[index % 2], lanes[0], 1'b0));
    foreach (later[queue]) later[queue] = bench::directed_op(streams[queue], share, 1'b0);
    for (int index = 0; index < 3; index++) heads[0].push_back(bench::directed_op(queues[0], lanes[1], 1'b0));
    for (int index = 0; index < 2; index++) heads[1].push_back(bench::directed_op(queues[1], lanes[2], 1'b0));
    for (int index = 0; index < 2; index++) held.push_back(bench::directed_op(queues[index], lanes[index + 1], 1'b0));
    for (int index = 0; index < 5; index++) fillers.push_back(bench::directed_op(queues[index % 2], share, 1'b0));
    oldest = bench::directed_op(queues[2], lanes[1], 1'b0);
    if (distance == 2) held.push_back(bench::directed_op(queues[2], lanes[2], 1'b0));
    entry = bench::directed_op(queues[2], share, 1'b0);
    swapped = bench::directed_op(queues[3], share, 1'b0);
    all = {stream, later[0], later[1], heads[0], heads[1], held, fillers, oldest, entry, swapped};
    all.sort();
    foreach (all[index]) bench::queue_op(all[index]);
    foreach (all[index]) wait_until_accepted(all[index], 600);
    cycles(4);

    // A response put in order at cycle n is first offered at edge n + 2
    base = cycle + 2;
    for (int step = base; step <= base + 40; step++) begin
      wait_for_cycle(step);
      case (step - base)
        0: begin
          foreach (stream[index]) response_order[lanes[0]].push_back(stream[index]);
          foreach (later[index]) response_order[share].push_back(later[index]);
          foreach (fillers[index]) response_order[share].push_back(fillers[index]);
        end
        2, 4, 6: response_order[lanes[1]].push_back(heads[0][(step - base) / 2 - 1]);
        3, 5: response_order[lanes[2]].push_back(heads[1][(step - base - 3) / 2]);
        14: begin
          swap_target[share] = swapped;
          swap_with[share] = withdraw ? -1 : entry;
          response_order[share].push_back(swapped);
        end
        16: response_order[lanes[1]].push_back(oldest);
        default: ;
      endcase
    end

    planned = swap_target[share] < 0 && op_offer[swapped] == base + 16 && op_response[oldest] == base + 18
              && (withdraw || op_response[entry] == base + 18);
    foreach (later[index]) if (op_response[later[index]] != base + 2 + index) planned = 1'b0;
    foreach (fillers[index]) if (op_response[fillers[index]] != base + 4 + index) planned = 1'b0;
    foreach (heads[index, position]) if (op_response[heads[index][position]] != base + 4 + index + 2 * position) planned = 1'b0;
    if (!planned)
      bench::error($sformatf("swapped head case on ch%0d: queue %0d offered at cycle %0d, replaced %0d, queue %0d oldest and later taken at %0d and %0d, planned %0d, %0d and %0d",
                             share, queues[3], op_offer[swapped], swap_target[share] < 0, queues[2], op_response[oldest],
                             op_response[entry], base + 16, base + 18, base + 18));
    swap_target[share] = -1;
    foreach (held[index]) response_order[op_channel[held[index]]].push_back(held[index]);
    if (withdraw) response_order[share].push_back(entry);
    wait_idle(2000);
    for (int channel = 0; channel < CHANNELS; channel++) channel_scripted[channel] = 1'b0;

    gap = op_delivered[entry] - op_delivered[distance == 2 ? held[2] : oldest];
    if (!withdraw && gap > STALL_LIMIT)
      bench::error($sformatf("rsp%0d stalled for %0d cycles before %s, which a swapped offer put in the eighth entry of share %0d",
                             queues[2], gap, bench::op_text(entry), share));
    if (withdraw) gap = 0;
  endtask

  task automatic run_latency();
    int id;
    int gap;
    int longest;
    set_channels(100);
    set_sinks(100);
    latency_min = 1;
    latency_max = 6;
    port_gap_percent = 0;
    for (int round = 0; round < 16; round++) begin
      id = bench::directed_op(bench::random_below(PORTS), bench::random_below(CHANNELS), 1'b0);
      bench::queue_op(id);
      wait_idle(300);
      bench::expect_measured(id, "single load");
    end
    latency_four_lanes();
    latency_busy_lane();
    latency_flooded_queue();
    latency_shared_credit();
    latency_pool_head();
    latency_kept_entry();
    longest = 0;
    for (int share = 0; share < CHANNELS; share++) begin
      for (int distance = 1; distance <= 2; distance++)
        for (int parity = 0; parity < 2; parity++) begin
          latency_swapped_head(share, distance, parity, 1'b0, -1, gap);
          if (gap > longest) longest = gap;
        end
      latency_swapped_head(share, 1, 1, 1'b1, -1, gap);
    end
    $display("heads swapped out at a share's kept entry: longest gap %0d cycles before a load from the eighth entry", longest);

    // The head of every queue raises the ready at the kept entry of every share on its own
    // credit. Share N takes the head at slots 40 + N and 87 - N, whose bits are complements.
    longest = 0;
    for (int queue = 0; queue < PORTS; queue++) begin
      pad_to_slot(queue, 40);
      for (int share = 0; share < CHANNELS; share++) begin
        latency_swapped_head(share, 1 + bench::random_below(2), bench::random_below(2), 1'b0, queue, gap);
        if (gap > longest) longest = gap;
      end
      pad_to_slot(queue, 84);
      for (int share = CHANNELS - 1; share >= 0; share--) begin
        latency_swapped_head(share, 1 + bench::random_below(2), bench::random_below(2), 1'b0, queue, gap);
        if (gap > longest) longest = gap;
      end
    end
    $display("heads of every queue at complementary slots swapped out at each share's kept entry: longest gap %0d cycles",
             longest);
    for (int share = 0; share < CHANNELS; share++)
      for (int bit_index = 1; bit_index < 7; bit_index++) latency_pool_offer(share, bit_index);
    longest = 0;
    for (int share = 0; share < CHANNELS; share++)
      for (int port = 0; port < PORTS; port++)
        for (int lag = 1; lag <= 2; lag++) begin
          latency_pool_heads(share, port, lag, gap);
          if (gap > longest) longest = gap;
        end
    $display("queues drained through entries waiting in each share: longest gap %0d cycles", longest);
    latency_lane_turns();
    latency_load_stream();

    // Flood lengths from 16 to 43 cycles
    longest = -1;
    for (int round = 0; round < 6; round++) begin
      latency_earlier_flood(bench::random_below(PORTS), 16 + round * 5 + bench::random_below(3), gap);
      if (gap > longest) longest = gap;
    end
    $display("heads behind another lane's earlier flood: worst latency %0d cycles over 6 rounds", longest);
    longest = -1;
    for (int trial = 0; trial < 4; trial++) begin
      latency_every_lane_flood(bench::random_below(PORTS), gap);
      if (gap > longest) longest = gap;
    end
    $display("queues flooded on every lane: worst latency %0d cycles over 4 trials", longest);

    if ($test$plusargs("flood")) latency_head_into_flood();
    $display("%0d head responses measured", latency_samples);
    $display("FIGURE load_latency_cycles %0d", worst_latency);
    check_counters();
  endtask

  // RUN: TOKENS
  task automatic expect_token_error();
    count[COUNT_TOKEN_ERRORS]++;
    sticky_token = 1'b1;
  endtask

  // Two waiters on one token: the lower port takes the only instance.
  task automatic tokens_priority();
    int low;
    int high;
    int token;
    int first;
    int second;
    for (int round = 0; round < 6; round++) begin
      low = bench::random_below(PORTS - 1);
      high = low + 1 + bench::random_below(PORTS - 1 - low);
      token = bench::allocate_token();
      first = bench::directed_op(low, bench::random_below(CHANNELS), bench::chance(50));
      second = bench::directed_op(high, bench::random_below(CHANNELS), bench::chance(50));
      bench::set_wait(first, token, 1'b0);
      bench::set_wait(second, token, 1'b0);
      if (round % 2 == 1) begin
        bench::queue_op(second);
        cycles(3);
        bench::queue_op(first);
      end else begin
        bench::queue_op(first);
        bench::queue_op(second);
      end
      cycles(12);
      if (op_seen[first] >= 0 || op_seen[second] >= 0) bench::error($sformatf("waiter on token %0d issued before it was sent", token));
      send_message(bench::random_below(2), token);
      cycles(25);
      if (op_seen[first] < 0) bench::error($sformatf("%s did not issue on its token", bench::op_text(first)));
      if (op_seen[second] >= 0) bench::error($sformatf("%s and %s both issued on one message", bench::op_text(first), bench::op_text(second)));
      send_message(bench::random_below(2), token);
      wait_idle(500);
      token_free.push_back(token);
    end
  endtask

  // Two releases of one token around the consume of a waiter. The consume edge follows from
  // the waiter: granted one edge before its request is loaded, two before it is seen.
  task automatic tokens_release_and_consume();
    int ports [8];
    int channels [4];
    int token;
    int first;
    int second;
    int waiter;
    int late;
    int consume;
    int same_cycle;
    int swap;
    logic [31:0] shuffled;
    same_cycle = 0;
    for (int round = 0; round < 8; round++) begin
      shuffled = bench::permutation(PORTS);
      foreach (ports[index]) ports[index] = int'(shuffled[4*index +: 4]);
      if (ports[2] > ports[3]) begin
        swap = ports[2];
        ports[2] = ports[3];
        ports[3] = swap;
      end
      shuffled = bench::permutation(CHANNELS);
      foreach (channels[index]) channels[index] = int'(shuffled[4*index +: 4]);
      token = bench::allocate_token();
      first = bench::directed_op(ports[0], channels[0], 1'b1);
      second = bench::directed_op(ports[1], channels[1], 1'b1);
      waiter = bench::directed_op(ports[2], channels[2], bench::chance(50));
      late = bench::directed_op(ports[3], channels[3], bench::chance(50));
      bench::set_release(first, token);
      bench::set_release(second, token);
      bench::set_wait(waiter, token, 1'b0);
      bench::set_wait(late, token, 1'b0);
      channel_ready_percent[channels[0]] = 0;
      channel_ready_percent[channels[1]] = 0;
      bench::queue_op(waiter);
      bench::queue_op(late);
      bench::queue_op(first);
      bench::queue_op(second);
      wait_until_seen(first, 200);
      wait_until_seen(second, 200);
      cycles(2);
      channel_pulse[channels[0]] = 1'b1;
      if (round % 4 > 0) cycles(round % 4);
      channel_pulse[channels[1]] = 1'b1;
      cycles(30);
      channel_ready_percent[channels[0]] = 100;
      channel_ready_percent[channels[1]] = 100;
      wait_until_accepted(first, 50);
      wait_until_accepted(second, 50);
      wait_until_seen(waiter, 50);
      consume = op_seen[waiter] - 2;
      if (op_accept[first] == op_accept[second] || op_accept[second] + 1 < consume) begin
        expect_token_error();
        if (op_seen[late] >= 0) bench::error($sformatf("%s issued on a token that was consumed", bench::op_text(late)));
        else send_message(0, token);
      end else begin
        if (op_accept[second] + 1 == consume) same_cycle++;
        if (op_seen[late] < 0)
          bench::error($sformatf("release of token %0d at cycle %0d was lost against the consume at cycle %0d", token,
                          op_accept[second] + 1, consume));
      end
      wait_idle(500);
      expect_register(REG_COUNTERS + 4 * COUNT_TOKEN_ERRORS, count[COUNT_TOKEN_ERRORS]);
      token_free.push_back(token);
    end
    if (same_cycle == 0) bench::error("no release met a consume in one cycle");
  endtask

  // The second waiter must find the token consumed, then get a fresh message.
  task automatic tokens_one_instance(input int token);
    int first;
    int second;
    first = bench::directed_op(bench::random_below(PORTS), bench::random_below(CHANNELS), bench::chance(50));
    bench::set_wait(first, token, 1'b0);
    bench::queue_op(first);
    wait_idle(200);
    second = bench::directed_op(bench::random_below(PORTS), bench::random_below(CHANNELS), bench::chance(50));
    bench::set_wait(second, token, 1'b0);
    bench::queue_op(second);
    cycles(25);
    if (op_seen[second] >= 0) bench::error($sformatf("%s issued on a token that a double set should not have doubled", bench::op_text(second)));
    send_message(bench::random_below(2), token);
    wait_idle(200);
  endtask

  task automatic tokens_double_sets();
    int token;
    int first;
    int second;

    token = bench::allocate_token();
    send_message(0, token);
    cycles(10);
    send_message(1, token);
    cycles(10);
    expect_token_error();
    tokens_one_instance(token);

    tok_gap_percent = 0;
    send_message(0, token);
    send_message(1, token);
    cycles(10);
    if (tok_accept_cycle[0] != tok_accept_cycle[1]) bench::error("the two token ports did not take one token in one cycle");
    expect_token_error();
    tokens_one_instance(token);

    first = bench::directed_op(bench::random_below(PORTS), bench::random_below(CHANNELS), 1'b1);
    bench::set_release(first, token);
    bench::queue_op(first);
    wait_idle(200);
    second = bench::directed_op(bench::random_below(PORTS), bench::random_below(CHANNELS), 1'b0);
    bench::set_release(second, token);
    bench::queue_op(second);
    wait_idle(200);
    expect_token_error();
    tokens_one_instance(token);
    token_free.push_back(token);
    expect_register(REG_COUNTERS + 4 * COUNT_TOKEN_ERRORS, count[COUNT_TOKEN_ERRORS]);
  endtask

  task automatic tokens_same_queue();
    int port;
    int token;
    int releaser;
    int waiter;
    for (int round = 0; round < 8; round++) begin
      port = bench::random_below(PORTS);
      token = bench::allocate_token();
      releaser = bench::directed_op(port, bench::random_below(CHANNELS), bench::chance(50));
      waiter = bench::directed_op(port, bench::random_below(CHANNELS), bench::chance(50));
      bench::set_release(releaser, token);
      bench::set_wait(waiter, token, 1'b1);
      if (round % 2 == 1) channel_ready_percent[bench::channel_of(op_addr[releaser], interleave_now)] = 30;
      bench::queue_op(releaser);
      bench::queue_op(waiter);
      wait_idle(500);
      set_channels(100);
    end
  endtask

  // Both waiters reach their heads at one edge with the token already present, either in an
  // empty queue or from behind a store that leaves at that edge.
  task automatic tokens_priority_arrival();
    int token;
    int first;
    int second;
    int front;
    int front_channel;
    for (int low = 0; low < PORTS - 1; low++)
      for (int high = low + 1; high < PORTS; high++)
        for (int behind = 0; behind < 2; behind++) begin
          token = bench::allocate_token();
          send_message(bench::random_below(2), token);
          cycles(6);
          first = bench::directed_op(low, bench::random_below(CHANNELS), bench::chance(50));
          second = bench::directed_op(high, bench::random_below(CHANNELS), bench::chance(50));
          bench::set_wait(first, token, 1'b0);
          bench::set_wait(second, token, 1'b0);
          if (behind == 1) begin
            front_channel = bench::random_below(CHANNELS);
            front = bench::directed_op(low, front_channel, 1'b1);
            bench::queue_op(front);
            front = bench::directed_op(high, (front_channel + 1 + bench::random_below(CHANNELS - 1)) % CHANNELS, 1'b1);
            bench::queue_op(front);
          end
          bench::queue_op(first);
          bench::queue_op(second);
          cycles(15);
          if (op_seen[first] < 0) bench::error($sformatf("%s did not issue on a present token", bench::op_text(first)));
          if (op_seen[second] >= 0)
            bench::error($sformatf("%s and %s both issued on one message", bench::op_text(first), bench::op_text(second)));
          send_message(bench::random_below(2), token);
          wait_idle(300);
          token_free.push_back(token);
        end
  endtask

  // The lowest waiter holds the token back from the others even while it has no credit. In
  // odd rounds the higher waiter arrives after the token.
  task automatic tokens_priority_blocked();
    int low;
    int high;
    int filler;
    int blocked_channel;
    int token;
    int first;
    int second;
    for (int round = 0; round < 4; round++) begin
      low = bench::random_below(PORTS - 2);
      high = low + 1 + bench::random_below(PORTS - 2 - low);
      filler = PORTS - 1;
      blocked_channel = bench::random_below(CHANNELS);
      channel_ready_percent[blocked_channel] = 0;
      for (int index = 0; index < 6; index++) bench::queue_op(bench::directed_op(filler, blocked_channel, 1'b1));
      cycles(15);
      token = bench::allocate_token();
      first = bench::directed_op(low, blocked_channel, bench::chance(50));
      second = bench::directed_op(high, (blocked_channel + 1 + bench::random_below(CHANNELS - 1)) % CHANNELS, bench::chance(50));
      bench::set_wait(first, token, 1'b0);
      bench::set_wait(second, token, 1'b0);
      bench::queue_op(first);
      if (round % 2 == 0) bench::queue_op(second);
      cycles(10);
      send_message(0, token);
      if (round % 2 == 1) begin
        cycles(6);
        bench::queue_op(second);
      end
      cycles(25);
      if (op_seen[first] >= 0 || op_seen[second] >= 0)
        bench::error($sformatf("a waiter on token %0d issued while the lowest waiter had no credit", token));
      channel_ready_percent[blocked_channel] = 100;
      wait_until_seen(first, 200);
      cycles(20);
      if (op_seen[second] >= 0) bench::error($sformatf("%s issued on a token consumed by a lower port", bench::op_text(second)));
      send_message(1, token);
      wait_idle(500);
      token_free.push_back(token);
    end
  endtask

  task automatic tokens_message_and_release();
    int channel;
    int token;
    int producer;
    int index;
    for (int round = 0; round < 4; round++) begin
      channel = bench::random_below(CHANNELS);
      index = round % 2;
      token = bench::allocate_token();
      producer = bench::directed_op(bench::random_below(PORTS), channel, 1'b1);
      bench::set_release(producer, token);
      channel_ready_percent[channel] = 0;
      bench::queue_op(producer);
      wait_until_seen(producer, 200);
      cycles(2);
      channel_pulse[channel] = 1'b1;
      send_message(index, token);
      cycles(10);
      channel_ready_percent[channel] = 100;
      wait_until_accepted(producer, 50);
      if (tok_accept_cycle[index] != op_accept[producer]) bench::error("the message and the release did not meet in one cycle");
      expect_token_error();
      tokens_one_instance(token);
      token_free.push_back(token);
    end
  endtask

  // An operation that waits on a token and releases it again passes it on to the next waiter.
  task automatic tokens_wait_and_release();
    int token;
    int relay;
    int waiter;
    for (int round = 0; round < 4; round++) begin
      token = bench::allocate_token();
      relay = bench::directed_op(bench::random_below(PORTS), bench::random_below(CHANNELS), bench::chance(50));
      bench::set_wait(relay, token, 1'b0);
      bench::set_release(relay, token);
      bench::queue_op(relay);
      send_message(round % 2, token);
      wait_idle(300);
      waiter = bench::directed_op(bench::random_below(PORTS), bench::random_below(CHANNELS), bench::chance(50));
      bench::set_wait(waiter, token, 1'b0);
      bench::queue_op(waiter);
      wait_idle(300);
      token_free.push_back(token);
    end
  endtask

  // Every port enters an empty queue at one edge, each waiting on its own present token. The
  // taker's token differs from each holder's in one bit, and only the taker has a credit, so it
  // consumes its token at the first select edge while the holders must keep theirs. The bit of
  // each holder rotates, so that every port holds a token one bit from every other port's.
  task automatic tokens_one_bit_apart();
    int blocked_channel;
    int filler;
    int base;
    int token;
    int taker;
    int holders [PORTS];
    bit found;
    for (int taker_port = 0; taker_port < PORTS; taker_port++)
      for (int rotation = 0; rotation < 8; rotation++) begin
        blocked_channel = bench::random_below(CHANNELS);
        channel_ready_percent[blocked_channel] = 0;
        filler = bench::directed_op(taker_port, blocked_channel, 1'b1);
        bench::queue_op(filler);
        for (int index = 1; index < 3; index++) bench::queue_op(bench::directed_op(taker_port, blocked_channel, 1'b1));
        wait_until_seen(filler, 100);

        do begin
          base = bench::random_below(TOKENS);
          found = bench::token_in_pool(base);
          for (int port = 0; port < PORTS; port++)
            if (port != taker_port && !bench::token_in_pool(base ^ (1 << ((port + rotation) % 8)))) found = 1'b0;
        end while (!found);
        bench::take_token(base);
        send_message(0, base);
        taker = bench::directed_op(taker_port, (blocked_channel + 1 + bench::random_below(CHANNELS - 1)) % CHANNELS,
                                   bench::chance(50));
        bench::set_wait(taker, base, 1'b1);
        for (int port = 0; port < PORTS; port++) begin
          if (port == taker_port) continue;
          token = base ^ (1 << ((port + rotation) % 8));
          bench::take_token(token);
          send_message(1 - port % 2, token);
          holders[port] = bench::directed_op(port, blocked_channel, bench::chance(50));
          bench::set_wait(holders[port], token, 1'b1);
        end
        while ((tok_pending[0].size() > 0 || tok_pending[1].size() > 0) && !stop_requested) cycles(1);
        cycles(3);

        bench::queue_op(taker);
        for (int port = 0; port < PORTS; port++) if (port != taker_port) bench::queue_op(holders[port]);
        wait_until_seen(taker, 50);

        // An operation that enters an empty queue at edge E is its head after E + 1, and one
        // granted at E + 2 is seen at E + 4.
        if (op_seen[taker] != op_ingress[taker] + 4)
          bench::error($sformatf("%s was not granted at its first select edge", bench::op_text(taker)));
        for (int port = 0; port < PORTS; port++)
          if (port != taker_port && op_ingress[holders[port]] != op_ingress[taker])
            bench::error($sformatf("%s did not enter its queue at the edge of %s", bench::op_text(holders[port]),
                                   bench::op_text(taker)));
        cycles(4);
        for (int port = 0; port < PORTS; port++)
          if (port != taker_port && op_seen[holders[port]] >= 0)
            bench::error($sformatf("%s issued on ch%0d, which had no credit", bench::op_text(holders[port]), blocked_channel));

        channel_ready_percent[blocked_channel] = 100;
        cycles(30);
        for (int port = 0; port < PORTS; port++)
          if (port != taker_port && op_seen[holders[port]] < 0) begin
            bench::error($sformatf("%s still waits after %s consumed token %0d, one bit from its own", bench::op_text(holders[port]),
                                   bench::op_text(taker), base));
            send_message(0, op_wait_token[holders[port]]);
          end
        wait_idle(300);
      end
  endtask

  task automatic run_tokens();
    set_channels(100);
    set_sinks(100);
    latency_min = 1;
    latency_max = 5;
    port_gap_percent = 0;
    tok_gap_percent = 0;
    tokens_priority();
    tokens_priority_arrival();
    tokens_priority_blocked();
    tokens_release_and_consume();
    tokens_double_sets();
    tokens_message_and_release();
    tokens_same_queue();
    tokens_wait_and_release();
    tokens_one_bit_apart();
    check_counters();
    clear_status(STATUS_TOKEN_ERROR);
    check_status();
  endtask

  // RUN: ERRORS
  task automatic inject_response(input int channel, input logic [9:0] tag);
    int waited;
    inject_tag[channel] = tag;
    inject_data[channel] = bench::random_double();
    inject_request[channel] = 1'b1;
    waited = 0;
    while (inject_request[channel]) begin
      @(negedge clk);
      waited++;
      if (waited > 100) begin
        bench::fatal($sformatf("ch%0d did not take a response in 100 cycles", channel));
        return;
      end
    end
  endtask

  task automatic errors_bad_tag();
    int channel;
    int load;
    for (int round = 0; round < 8; round++) begin
      channel = bench::random_below(CHANNELS);
      load = bench::directed_op(bench::random_below(PORTS), channel, 1'b0);
      channel_hold[channel] = 1'b1;
      bench::queue_op(load);
      wait_until_accepted(load, 200);
      inject_response(channel, {3'(1 + bench::random_below(7)), round % 2 == 0 ? op_tag[load][6:0] : 7'(bench::random_word())});
      channel_hold[channel] = 1'b0;
      wait_idle(300);
    end
  endtask

  task automatic errors_free_slot();
    int channel;
    int load;
    for (int round = 0; round < 6; round++) begin
      channel = bench::random_below(CHANNELS);
      inject_response(channel, {3'b000, 7'(bench::random_word())});
      cycles(10);
      load = bench::directed_op(bench::random_below(PORTS), channel, 1'b0);
      bench::queue_op(load);
      wait_idle(300);
      inject_response(channel, op_tag[load]);
      cycles(10);
    end
    wait_idle(100);
  endtask

  task automatic errors_masks();
    logic [7:0] masks [12] = '{8'h00, 8'h05, 8'h06, 8'h18, 8'h3C, 8'h0E, 8'h7F, 8'h81, 8'hFE, 8'h33, 8'hF8, 8'h60};
    int id;
    int port;
    foreach (masks[index]) begin
      port = bench::random_below(PORTS);
      id = bench::new_op(port, 1'b0, bench::private_address(port, -1), masks[index], 64'd0);
      bench::queue_op(id);
    end
    for (int round = 0; round < 12; round++) begin
      id = bench::directed_op(bench::random_below(PORTS), bench::random_below(CHANNELS), 1'b0);
      op_mask[id] = bench::illegal_load_mask();
      bench::queue_op(id);
    end
    wait_idle(1000);
  endtask

  task automatic run_errors();
    set_channels(100);
    set_sinks(100);
    latency_min = 1;
    latency_max = 6;
    errors_bad_tag();
    errors_free_slot();
    errors_masks();
    check_counters();
    clear_status(STATUS_RESPONSE_ERROR);
    check_status();
    clear_status(STATUS_MASK_ERROR);
    check_status();
    random_settings();
    illegal_percent = 10;
    inject_permille = 8;
    set_generation(1'b1);
    for (int segment = 0; segment < 3; segment++) begin
      random_backpressure();
      cycles(500);
    end
    finish_traffic();
  endtask

  // RUN: BACKPRESSURE
  // Every slot of one completion bank is taken, then the responses come back one at a time in
  // a random order, and each freed slot must go to a waiting load before the next is freed.
  // Which ports fill the bank first is left to the arbiter.
  task automatic backpressure_full_bank(input int channel);
    int loads [$];
    int order [$];
    int pick;
    int swap;
    int taken;
    int sent;
    int waited;
    channel_scripted[channel] = 1'b1;
    for (int index = 0; index < 2 * SLOTS; index++) loads.push_back(bench::directed_op(index % PORTS, channel, 1'b0));
    foreach (loads[index]) bench::queue_op(loads[index]);
    waited = 0;
    do begin
      cycles(1);
      waited++;
      taken = 0;
      foreach (loads[index]) if (op_accept[loads[index]] >= 0) taken++;
    end while (taken < SLOTS && waited < 800 && !stop_requested);
    cycles(30);
    sent = 0;
    foreach (loads[index]) begin
      if (op_seen[loads[index]] >= 0) sent++;
      if (op_accept[loads[index]] >= 0) order.push_back(loads[index]);
    end
    if (order.size() < SLOTS)
      bench::fatal($sformatf("bank %0d took only %0d loads of %0d waiting for it", channel, order.size(), 2 * SLOTS));
    if (sent > SLOTS) bench::error($sformatf("%0d loads issued to bank %0d, which has %0d slots", sent, channel, SLOTS));

    for (int index = order.size() - 1; index > 0; index--) begin
      pick = bench::random_below(index + 1);
      swap = order[index];
      order[index] = order[pick];
      order[pick] = swap;
    end
    foreach (order[step]) begin
      if (stop_requested) break;
      response_order[channel].push_back(order[step]);
      waited = 0;
      do begin
        cycles(1);
        waited++;
        taken = 0;
        foreach (loads[index]) if (op_accept[loads[index]] >= 0) taken++;
      end while (taken <= SLOTS + step && waited < 100 && !stop_requested);
      if (taken <= SLOTS + step) begin
        bench::fatal($sformatf("slot %0d of bank %0d, freed by the response of %s, was not given to a waiting load",
                               op_tag[order[step]][6:0], channel, bench::op_text(order[step])));
        break;
      end
    end
    channel_scripted[channel] = 1'b0;
    wait_idle(2000);
    $display("bank %0d: all %0d slots in use, then freed and taken again one at a time", channel, SLOTS);
  endtask

  // Reorder buffer of one port filled with its consumer stalled and every response held. The
  // last slot is taken after a pause, and nothing may issue beyond it.
  task automatic backpressure_full_reorder(input int port);
    int loads [$];
    for (int channel = 0; channel < CHANNELS; channel++) channel_hold[channel] = 1'b1;
    sink_ready_percent[port] = 0;
    for (int index = 0; index < SLOTS + 2; index++) loads.push_back(bench::directed_op(port, index % CHANNELS, 1'b0));
    for (int index = 0; index < SLOTS - 1; index++) bench::queue_op(loads[index]);
    for (int index = 0; index < SLOTS - 1; index++) wait_until_accepted(loads[index], 400);
    cycles(10);
    for (int index = SLOTS - 1; index < SLOTS + 2; index++) bench::queue_op(loads[index]);
    cycles(30);
    if (op_seen[loads[SLOTS-1]] < 0)
      bench::error($sformatf("%s did not issue with %0d of the %0d slots of reorder buffer %0d in use",
                             bench::op_text(loads[SLOTS-1]), SLOTS - 1, SLOTS, port));
    if (op_seen[loads[SLOTS]] >= 0)
      bench::error($sformatf("%s issued with all %0d slots of reorder buffer %0d in use", bench::op_text(loads[SLOTS]), SLOTS, port));

    // The output FIFO takes three results from a stalled consumer and frees their slots.
    release_holds();
    wait_until_accepted(loads[SLOTS+1], 300);
    sink_ready_percent[port] = 100;
    wait_idle(2000);
  endtask

  // Every reorder buffer full behind a consumer that takes one result at a time. Each result
  // taken lets the buffer read one slot and admit one more load, whose result is written before
  // the next is taken, so each slot of the ring is read while the other 127 hold results.
  task automatic backpressure_full_ring();
    localparam int HELD = SLOTS + 3;        // the buffer and its output FIFO
    int loads [PORTS][$];
    int answered [PORTS];
    int waited;
    bit behind;
    for (int port = 0; port < PORTS; port++) begin
      sink_ready_percent[port] = 0;
      answered[port] = 0;
      loads[port].delete();
      for (int index = 0; index < HELD + SLOTS; index++) begin
        loads[port].push_back(bench::directed_op(port, index % CHANNELS, 1'b0));
        bench::queue_op(loads[port][index]);
      end
    end

    for (int step = 0; step <= SLOTS && !stop_requested; step++) begin
      waited = 0;
      do begin
        cycles(1);
        waited++;
        behind = 1'b0;
        for (int port = 0; port < PORTS; port++) begin
          while (answered[port] < HELD + step && op_response[loads[port][answered[port]]] >= 0) answered[port]++;
          if (answered[port] < HELD + step) behind = 1'b1;
        end
      end while (behind && waited < 400 && !stop_requested);
      for (int port = 0; port < PORTS; port++)
        if (answered[port] < HELD + step) begin
          bench::fatal($sformatf("reorder buffer %0d admitted no load for %s after %0d results were taken one at a time",
                                 port, bench::op_text(loads[port][answered[port]]), step));
          break;
        end
      cycles(5);
      if (step < SLOTS) for (int port = 0; port < PORTS; port++) sink_pulse[port] = 1'b1;
    end

    set_sinks(100);
    for (int port = 0; port < PORTS && !stop_requested; port++) wait_delivered(loads[port][HELD+SLOTS-1], 1000);
    wait_idle(2000);
  endtask

  task automatic run_backpressure();
    int channel;
    int port;
    int flood [$];
    random_settings();
    set_generation(1'b1);
    set_sinks(80);
    set_channels(0);
    cycles(300);
    set_channels(100);
    cycles(200);

    channel = bench::random_below(CHANNELS);
    random_backpressure();
    channel_ready_percent[channel] = 0;
    cycles(400);
    channel_ready_percent[channel] = 100;
    cycles(100);

    store_percent = 10;
    channel = bench::random_below(CHANNELS);
    set_channels(100);
    set_sinks(100);
    channel_hold[channel] = 1'b1;
    cycles(400);
    channel_hold[channel] = 1'b0;
    cycles(200);

    port = bench::random_below(PORTS);
    sink_ready_percent[port] = 0;
    cycles(500);
    sink_ready_percent[port] = 100;
    cycles(100);

    store_percent = 40;
    set_channels(40);
    set_sinks(30);
    cycles(600);

    // Four lanes returning to one queue every cycle fill the write pool, so the credit rule
    // must lower chN_rsp_ready.
    stop_traffic();
    set_channels(100);
    set_sinks(100);
    port = bench::random_below(PORTS);
    for (int channel = 0; channel < CHANNELS; channel++) channel_hold[channel] = 1'b1;
    for (int index = 0; index < 96; index++) flood.push_back(bench::directed_op(port, index % CHANNELS, 1'b0));
    foreach (flood[index]) bench::queue_op(flood[index]);
    foreach (flood[index]) wait_until_accepted(flood[index], 1000);
    release_holds();
    wait_idle(2000);
    if (response_ready_low == 0) bench::error("chN_rsp_ready never fell while four lanes filled one queue");
    $display("most loads outstanding per channel: %0d %0d %0d %0d", most_outstanding[0], most_outstanding[1],
             most_outstanding[2], most_outstanding[3]);
    $display("most results due per port: %0d %0d %0d %0d %0d %0d %0d %0d", most_results[0], most_results[1],
             most_results[2], most_results[3], most_results[4], most_results[5], most_results[6], most_results[7]);
    $display("cycles with a chN_rsp_ready low: %0d", response_ready_low);

    for (int channel = 0; channel < CHANNELS; channel++) backpressure_full_bank(channel);
    for (int port = 0; port < PORTS; port++) backpressure_full_reorder(port);
    backpressure_full_ring();
    finish_traffic();
  endtask

  // RUN: APB
  task automatic apb_register_map();
    logic [11:0] unmapped [8] = '{12'h00C, 12'h02C, 12'h030, 12'h100, 12'h400, 12'hFFC, 12'h001, 12'h016};
    logic [31:0] data;
    bit slave_error;
    bit done;
    expect_register(REG_ID, ID_VALUE);
    foreach (unmapped[index]) begin
      apb_access(1'b0, unmapped[index], '0, data, slave_error, done);
      @(negedge clk);
      if (!done || !slave_error || data != '0)
        bench::error($sformatf("unmapped offset %03h reads %08h with apb_pslverr %0d", unmapped[index], data, slave_error));
    end
    foreach (unmapped[index]) begin
      data = bench::random_word();
      write_register(unmapped[index], data, 1'b1);
    end

    // Read-only registers ignore writes with an error.
    write_register(REG_ID, bench::random_word(), 1'b1);
    for (int index = 0; index < COUNTERS; index++) write_register(REG_COUNTERS + 12'(4 * index), bench::random_word(), 1'b1);
    expect_register(REG_ID, ID_VALUE);

    write_register(REG_INTERLEAVE, 2, 1'b1);
    write_register(REG_INTERLEAVE, 39, 1'b1);
    write_register(REG_INTERLEAVE, 63, 1'b1);
    write_register(REG_INTERLEAVE, 32'h0000_0049, 1'b1);
    write_register(REG_INTERLEAVE, 32'h8000_0009, 1'b1);
    expect_register(REG_INTERLEAVE, apb_interleave);
    configure_interleave(38);
    configure_interleave(3);
    configure_interleave(9);
    check_counters();
  endtask

  task automatic apb_counters();
    int id;
    int token;
    for (int index = 0; index < 40; index++) begin
      id = bench::directed_op(bench::random_below(PORTS), bench::random_below(CHANNELS), bench::chance(40));
      if (index % 8 == 0) begin
        token = bench::allocate_token();
        bench::set_wait(id, token, 1'b1);
        send_message(bench::random_below(2), token);
      end
      bench::queue_op(id);
    end
    wait_idle(1000);
    check_counters();
  endtask

  task automatic apb_sticky_bits();
    int id;
    int token;
    token = bench::allocate_token();
    send_message(0, token);
    cycles(5);
    send_message(1, token);
    cycles(10);
    expect_token_error();
    id = bench::directed_op(0, 1, 1'b0);
    bench::set_wait(id, token, 1'b0);
    bench::queue_op(id);
    inject_response(2, {3'b000, 7'(bench::random_word())});
    id = bench::directed_op(3, 3, 1'b0);
    op_mask[id] = bench::illegal_load_mask();
    bench::queue_op(id);
    wait_idle(500);
    token_free.push_back(token);
    check_counters();
    write_register(REG_STATUS, 32'h0000_0003, 1'b0);
    check_status();
    clear_status(STATUS_RESPONSE_ERROR);
    check_status();
    clear_status(STATUS_TOKEN_ERROR);
    check_status();
    clear_status(STATUS_MASK_ERROR);
    check_status();
  endtask

  // A store waits for a message, its reader waits for the store, and INTERLEAVE changes
  // meanwhile. Requests behind the change must wait until the unit is empty.
  task automatic apb_interleave_in_flight();
    logic [31:0] status;
    logic [39:0] base;
    int gate;
    int link;
    int store;
    int reader;
    int gated;
    int blocked [$];
    int later [$];
    int id;
    for (int round = 0; round < 3; round++) begin
      gate = bench::allocate_token();
      link = bench::allocate_token();
      base = bench::private_address(0, -1);
      base[interleave_now + 1] = 1'b0;
      base[interleave_now] = 1'b1;
      store = bench::new_op(1, 1'b1, {base[39:3], 3'd1}, 8'hFF, bench::random_double());
      bench::set_wait(store, gate, 1'b0);
      bench::set_release(store, link);
      reader = bench::new_op(2, 1'b0, {base[39:3], 3'd2}, 8'hFF, 64'd0);
      bench::set_wait(reader, link, 1'b1);
      gated = bench::directed_op(3, bench::random_below(CHANNELS), bench::chance(50));
      bench::set_wait(gated, gate, 1'b0);
      blocked.delete();
      blocked.push_back(store);
      blocked.push_back(reader);
      blocked.push_back(gated);
      for (int port = 4; port < PORTS; port++) blocked.push_back(bench::directed_op(port, bench::random_below(CHANNELS), bench::chance(50)));
      foreach (blocked[index]) bench::queue_op(blocked[index]);
      cycles(20);
      foreach (blocked[index]) if (op_ingress[blocked[index]] < 0) bench::error($sformatf("%s was not taken in", bench::op_text(blocked[index])));

      write_register(REG_INTERLEAVE, interleave_now + 1, 1'b0);
      apb_interleave = interleave_now + 1;
      read_register(REG_STATUS, status);
      if (!status[STATUS_PENDING]) bench::error("STATUS shows no pending INTERLEAVE while requests wait in the queues");
      if (round == 2) begin
        write_register(REG_INTERLEAVE, apb_interleave + 1, 1'b0);
        apb_interleave = apb_interleave + 1;
      end

      interleave_now = apb_interleave;
      later.delete();
      later.push_back(bench::new_op(4, 1'b0, {base[39:3], 3'd4}, 8'hFF, 64'd0));
      for (int port = 0; port < PORTS; port++) later.push_back(bench::directed_op(port, bench::random_below(CHANNELS), bench::chance(50)));
      foreach (later[index]) bench::queue_op(later[index]);
      cycles(40);
      foreach (later[index])
        if (op_ingress[later[index]] >= 0) bench::error($sformatf("%s taken in while INTERLEAVE was pending", bench::op_text(later[index])));

      // One message for each waiter on the gate, the lower port first.
      send_message(0, gate);
      wait_until_seen(store, 200);
      send_message(0, gate);
      wait_idle(1000);
      foreach (later[index])
        foreach (blocked[other])
          if (op_ingress[later[index]] <= op_accept[blocked[other]])
            bench::error($sformatf("%s taken in before %s had left", bench::op_text(later[index]), bench::op_text(blocked[other])));
      read_register(REG_STATUS, status);
      if (status[STATUS_PENDING]) bench::error("STATUS still shows INTERLEAVE pending after the unit drained");
      expect_register(REG_INTERLEAVE, apb_interleave);
      token_free.push_back(gate);
    end
  endtask

  task automatic run_apb();
    set_channels(100);
    set_sinks(100);
    latency_min = 1;
    latency_max = 6;
    port_gap_percent = 0;
    tok_gap_percent = 0;
    apb_register_map();
    apb_counters();
    apb_sticky_bits();
    apb_interleave_in_flight();
    random_settings();
    set_generation(1'b1);
    for (int segment = 0; segment < 3; segment++) begin
      random_backpressure();
      cycles(300);
      check_counter_in_traffic(bench::random_below(COUNTERS));
      check_counter_in_traffic(COUNT_ISSUED);
    end
    finish_traffic();
  endtask

  // RUN: CORE RESET
  task automatic queue_message_pair();
    int token;
    int id;
    token = bench::allocate_token();
    id = bench::directed_op(bench::random_below(PORTS), bench::random_below(CHANNELS), bench::chance(50));
    bench::set_wait(id, token, 1'b1);
    bench::queue_op(id);
    send_message(bench::random_below(2), token);
  endtask

  // Every port keeps a request up through the reset, so one is taken in the first cycle
  // that its ready is high.
  task automatic core_reset_in_traffic(input int extra);
    int gap;
    gap = port_gap_percent;
    port_gap_percent = 0;
    fork
      pulse_core_reset(extra);
      begin
        cycles(6);
        first_access_due = 1'b1;
        queue_message_pair();
      end
    join
    expect_config_after_reset();
    expect_register(REG_INTERLEAVE, apb_interleave);
    check_counter_in_traffic(COUNT_ISSUED);
    if (first_access_due) bench::error("no request was taken in the first cycle after the core reset");
    port_gap_percent = gap;
  endtask

  task automatic stop_traffic();
    set_generation(1'b0);
    bench::queue_drain_ops();
    wait_idle(5000);
  endtask

  // The write waits for the core to leave reset, and the value is in force once it is no
  // longer pending.
  task automatic core_reset_with_write(input int value);
    stop_traffic();
    fork
      pulse_core_reset(20);
      begin
        cycles(10);
        write_register(REG_INTERLEAVE, value, 1'b0);
      end
    join
    apb_interleave = value;
    expect_config_after_reset();
    interleave_now = value;
    expect_register(REG_INTERLEAVE, value);
    probe_traffic();
    set_generation(1'b1);
  endtask

  task automatic core_reset_while_pending(input int value);
    logic [31:0] status;
    int token;
    int id;
    stop_traffic();
    token = bench::allocate_token();
    for (int index = 0; index < 3; index++) begin
      id = bench::directed_op(bench::random_below(PORTS), bench::random_below(CHANNELS), bench::chance(50));
      bench::set_wait(id, token, 1'b0);
      bench::queue_op(id);
    end
    cycles(20);
    write_register(REG_INTERLEAVE, value, 1'b0);
    apb_interleave = value;
    read_register(REG_STATUS, status);
    if (!status[STATUS_PENDING]) bench::error("STATUS shows no pending INTERLEAVE while requests wait in the queues");
    pulse_core_reset(0);
    expect_config_after_reset();
    expect_register(REG_INTERLEAVE, value);
    probe_traffic();
    set_generation(1'b1);
  endtask

  // ID and INTERLEAVE are served by the APB side and answer during a core reset.
  task automatic core_reset_with_reads();
    fork
      pulse_core_reset(80);
      begin
        cycles(6);
        expect_register(REG_ID, ID_VALUE);
        expect_register(REG_INTERLEAVE, apb_interleave);
        if (rst_n) bench::error("ID and INTERLEAVE reads waited for the core reset to end");
      end
    join
    expect_config_after_reset();
  endtask

  task automatic run_core_reset();
    random_settings();
    inject_permille = 1;
    configure_interleave(9);
    set_generation(1'b1);
    for (int round = 0; round < 5; round++) begin
      random_backpressure();
      cycles(300 + bench::random_below(200));
      case (round)
        1: core_reset_with_write(11);
        3: core_reset_while_pending(12);
        4: core_reset_with_reads();
        default: core_reset_in_traffic(round == 0 ? 0 : bench::random_below(40));
      endcase
      cycles(200);
    end
    finish_traffic();
  endtask

  // RUN: APB RESET
  task automatic run_apb_reset();
    logic [31:0] data;
    bit slave_error;
    bit done;
    int issued;
    random_settings();
    configure_interleave(10);
    set_generation(1'b1);
    for (int round = 0; round < 3; round++) begin
      random_backpressure();
      for (int channel = 0; channel < CHANNELS; channel++) channel_ready_percent[channel] = 100;
      cycles(300 + bench::random_below(200));
      issued = count[COUNT_ISSUED];
      if (round == 1) begin
        fork
          apb_access(1'b0, REG_COUNTERS, '0, data, slave_error, done);
          begin
            @(posedge pclk);
            @(posedge pclk);
            pulse_apb_reset(0);
          end
        join
      end else begin
        pulse_apb_reset(round == 0 ? 0 : bench::random_below(6));
      end
      if (count[COUNT_ISSUED] == issued) bench::error("no operation issued while the APB logic was in reset");

      // The first access starts in the first APB cycle after the reset.
      service_immediate = 1'b1;
      apb_access(1'b0, REG_INTERLEAVE, '0, data, slave_error, done);
      @(negedge clk);
      if (!done || slave_error || data != 32'(apb_interleave))
        bench::error($sformatf("INTERLEAVE reads %08h right after the APB reset, expected %08h", data, apb_interleave));
      expect_config_after_reset();
      check_counter_in_traffic(COUNT_ISSUED);
      check_counter_in_traffic(COUNT_LOADS);
      cycles(200);
    end
    finish_traffic();
  endtask

  // RUN: MINIMUM RESETS
  task automatic probe_traffic();
    for (int port = 0; port < PORTS; port++)
      bench::queue_op(bench::new_op(port, bench::chance(50), bench::private_address(port, -1), 8'hFF, bench::random_double()));
    wait_idle(500);
  endtask

  task automatic reset_in_transfer(input int transfer, input int hit, input int offset);
    logic [31:0] data;
    logic [31:0] status;
    bit slave_error;
    bit done;
    bit core_reset;
    bit allowed;
    int old_value;
    int new_value;
    int value;
    int id;

    old_value = apb_interleave;
    new_value = old_value == 9 ? 11 : 9;
    core_reset = hit != HIT_APB || transfer == TRANSFER_CORE_CONFIG;
    if (transfer == TRANSFER_CLEAR) begin
      id = bench::directed_op(bench::random_below(PORTS), bench::random_below(CHANNELS), 1'b0);
      op_mask[id] = bench::illegal_load_mask();
      bench::queue_op(id);
      wait_idle(300);
    end

    transfer_started = 1'b0;
    fork
      begin
        case (transfer)
          TRANSFER_WRITE: begin
            transfer_started = 1'b1;
            apb_access(1'b1, REG_INTERLEAVE, new_value, data, slave_error, done);
          end
          TRANSFER_READ: begin
            transfer_started = 1'b1;
            apb_access(1'b0, REG_COUNTERS, '0, data, slave_error, done);
          end
          TRANSFER_CLEAR: begin
            transfer_started = 1'b1;
            apb_access(1'b1, REG_STATUS, 32'd1 << STATUS_MASK_ERROR, data, slave_error, done);
          end
          TRANSFER_CORE_CONFIG: begin
            pulse_core_reset(0);
            transfer_started = 1'b1;
          end
          default: begin
            pulse_apb_reset(0);
            transfer_started = 1'b1;
          end
        endcase
      end
      begin
        wait (transfer_started);
        repeat (offset) @(posedge pclk);
        cycles(bench::random_below(9));
        case (hit)
          HIT_CORE: pulse_core_reset(0);
          HIT_APB: pulse_apb_reset(0);
          default: pulse_both_resets(0, 0);
        endcase
      end
    join
    expect_config_after_reset();
    read_register(REG_INTERLEAVE, data);
    value = int'(data);

    // Where both domains were reset, the reload may find the core unconfigured. A write that
    // waited for presetn to end is done after both resets.
    if (hit == HIT_BOTH)
      allowed = value == INTERLEAVE_RESET || (transfer == TRANSFER_WRITE && done && value == new_value);
    else if ((transfer == TRANSFER_CORE_CONFIG && hit == HIT_APB) || (transfer == TRANSFER_APB_RELOAD && hit == HIT_CORE))
      allowed = value == INTERLEAVE_RESET || value == old_value;
    else if (transfer == TRANSFER_WRITE && hit == HIT_CORE)
      allowed = value == new_value;
    else if (transfer == TRANSFER_WRITE)
      allowed = value == old_value || value == new_value;
    else
      allowed = value == old_value;
    if (!allowed)
      bench::error($sformatf("transfer %0d hit by reset %0d at APB cycle %0d: INTERLEAVE reads %0d, was %0d", transfer, hit, offset,
                      value, old_value));
    apb_interleave = value;
    interleave_now = value;

    read_register(REG_STATUS, status);
    if (status[STATUS_MASK_ERROR]) begin
      if (core_reset) bench::error("MASK_ERROR survived a core reset");
      else if (transfer != TRANSFER_CLEAR) bench::error("MASK_ERROR set without a cause");
      clear_status(STATUS_MASK_ERROR);
    end
    sticky_mask = 1'b0;
    probe_traffic();
    check_status();
    if (value == INTERLEAVE_RESET) configure_interleave(new_value);
  endtask

  // An APB reset reloads INTERLEAVE from the core, which answers with the newest value it has
  // received, applied or pending. Here the core holds a written value pending behind an
  // operation that waits for a token, and presetn reloads it. Variant 0 resets nothing else,
  // variant 1 pulses rst_n during the reload, and variant 2 also writes a further value in the
  // first APB cycle after presetn, which waits for the reload, and pulses rst_n while it waits.
  // Each ends with both copies equal: the register reads the value that traffic is routed by.
  task automatic reload_with_pending_write(input int variant, input int offset);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] unused;
    bit slave_error;
    bit done;
    bit allowed;
    int gate;
    int held;
    int new_value;
    int late_value;
    int value;

    new_value = apb_interleave == 9 ? 11 : 9;
    late_value = 13;
    gate = bench::allocate_token();
    held = bench::directed_op(bench::random_below(PORTS), bench::random_below(CHANNELS), 1'b0);
    bench::set_wait(held, gate, 1'b0);
    bench::queue_op(held);
    cycles(20);
    if (op_ingress[held] < 0) bench::error($sformatf("%s was not taken in", bench::op_text(held)));
    write_register(REG_INTERLEAVE, new_value, 1'b0);
    apb_interleave = new_value;
    interleave_now = new_value;
    read_register(REG_STATUS, status);
    if (!status[STATUS_PENDING]) bench::error("STATUS shows no pending INTERLEAVE while an operation waits for its token");

    done = 1'b1;
    slave_error = 1'b0;
    fork
      begin
        pulse_apb_reset(0);
        if (variant == 2) begin
          service_immediate = 1'b1;
          apb_access(1'b1, REG_INTERLEAVE, late_value, unused, slave_error, done);
        end
      end
      begin
        if (variant > 0) begin
          while (presetn) @(negedge pclk);
          while (!presetn) @(negedge pclk);
          repeat (offset) @(posedge pclk);
          pulse_core_reset(0);
        end
      end
    join
    @(negedge clk);
    if (variant == 2 && (!done || slave_error))
      bench::error($sformatf("INTERLEAVE write after the APB reset: done %0d, apb_pslverr %0d", done, slave_error));

    if (variant == 0) begin
      // The reload must find the pending value. The held operation is then let go, and the
      // value applies once the unit is empty.
      expect_register(REG_INTERLEAVE, new_value);
      send_message(0, gate);
      wait_idle(1000);
      wait_config();
      token_free.push_back(gate);
      value = new_value;
    end else begin
      expect_config_after_reset();
      read_register(REG_INTERLEAVE, data);
      value = int'(data);
      // The core answers the reload with the pending value, or with its reset value once rst_n
      // has cleared it. A write that waited for the reload lands after it.
      if (variant == 2) allowed = value == late_value;
      else allowed = value == new_value || value == INTERLEAVE_RESET;
      if (!allowed)
        bench::error($sformatf("rst_n %0d APB cycles into the reload (variant %0d): INTERLEAVE reads %0d, pending value was %0d",
                               offset, variant, value, new_value));
      wait_config();
    end
    apb_interleave = value;
    interleave_now = value;

    read_register(REG_STATUS, status);
    if (status[STATUS_MASK_ERROR]) bench::error("MASK_ERROR set without a cause");
    probe_traffic();
    check_status();
    if (value != 9) configure_interleave(9);
  endtask

  // presetn with 9 applied in the core, released a given number of clk cycles after a falling
  // edge of pclk, then rst_n from the given clk cycle after presetn rises, both at their minimum
  // lengths. Some delays put the core reset just after the core answered the reload. The six
  // reads that follow, with no write between them, must return one value, 9 or the reset
  // value, and traffic must be routed by it.
  task automatic core_reset_after_reload(input int offset, input int delay);
    logic [31:0] data [6];
    string text;
    bit same;
    int value;
    configure_interleave(9);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    repeat (offset) @(negedge clk);
    presetn = 1'b1;
    reset_release_pclk = pclk_edges;
    repeat (delay - 1) @(negedge clk);
    pulse_core_reset(0);
    for (int index = 0; index < 6; index++) read_register(REG_INTERLEAVE, data[index]);

    value = int'(data[5]);
    same = 1'b1;
    text = $sformatf("%0d", data[0]);
    for (int index = 1; index < 6; index++) begin
      if (data[index] != data[0]) same = 1'b0;
      text = {text, $sformatf(", %0d", data[index])};
    end
    if (!same || (value != 9 && value != INTERLEAVE_RESET))
      bench::error($sformatf("rst_n %0d clk cycles after presetn rose, %0d after pclk fell: INTERLEAVE reads %s with no write",
                             delay, offset, text));
    apb_interleave = value;
    interleave_now = value;
    expect_config_after_reset();
    probe_traffic();
    expect_register(REG_INTERLEAVE, value);
  endtask

  task automatic resets_in_traffic();
    random_settings();
    port_gap_percent = 0;
    set_generation(1'b1);
    for (int round = 0; round < 5; round++) begin
      random_backpressure();
      cycles(150 + bench::random_below(200));
      if (round >= 2) apb_interleave = INTERLEAVE_RESET;
      case (round)
        0: pulse_core_reset(0);
        1: pulse_apb_reset(0);
        2: pulse_both_resets(0, 0);
        3: begin
          fork
            pulse_both_resets(0, 10);
            begin
              // The core leaves reset first and must wait for the configuration.
              while (rst_n) @(negedge clk);
              while (!rst_n) @(negedge clk);
              while (!presetn) begin
                if (req_ready != '0 || tok_ready != '0) bench::error("request or token port ready before the configuration was resent");
                @(negedge clk);
              end
            end
          join
        end
        default: pulse_both_resets(30, 0);
      endcase
      expect_config_after_reset();
      expect_register(REG_INTERLEAVE, apb_interleave);
      if (apb_interleave == INTERLEAVE_RESET) begin
        set_generation(1'b0);
        bench::queue_drain_ops();
        wait_idle(5000);
        configure_interleave(9);
        set_generation(1'b1);
      end
    end
    finish_traffic();
  endtask

  task automatic run_reset_min();
    set_channels(100);
    set_sinks(100);
    latency_min = 1;
    latency_max = 6;
    configure_interleave(9);
    resets_in_traffic();
    clear_status(STATUS_TOKEN_ERROR);
    clear_status(STATUS_RESPONSE_ERROR);
    clear_status(STATUS_MASK_ERROR);
    set_channels(100);
    set_sinks(100);
    port_gap_percent = 0;
    for (int transfer = 0; transfer < 5; transfer++)
      for (int hit = 0; hit < 3; hit++)
        for (int offset = 0; offset < 8; offset++) reset_in_transfer(transfer, hit, offset);
    reload_with_pending_write(0, 0);
    for (int variant = 1; variant < 3; variant++)
      for (int offset = 0; offset < 8; offset += 2) reload_with_pending_write(variant, offset);

    // At the rated clocks a pclk cycle is nine clk cycles to within a picosecond, so the phase
    // that counts is the clk cycle in which presetn rises.
    for (int offset = 0; offset < 9; offset += 3)
      for (int delay = 30; delay <= 45; delay++) core_reset_after_reload(offset, delay);
    check_counters();
  endtask

  // MAIN
  task automatic main();
    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("interleave=%d", interleave_start));
    random_state = random_state ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    void'(bench::random_word());

    for (int port = 0; port < PORTS; port++) begin
      port_presented[port] = -1;
      generate_enable[port] = 1'b0;
      sink_ready_percent[port] = 100;
      most_results[port] = 0;
      loads_taken[port] = 0;

      result_held[port] = 1'b0;
      result_data[port] = '0;
      for (int index = 0; index < COLD_WORDS; index++) cold_addr[port][index] = bench::private_address(port, -1);
    end
    for (int index = 0; index < HOT_WORDS; index++) begin
      hot_addr[index] = bench::random_address();
      hot_addr[index][35] = 1'b1;
    end
    for (int index = 0; index < 2; index++) begin
      tok_presented[index] = 1'b0;
      tok_accept_cycle[index] = -1;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_ready_percent[channel] = 100;
      channel_pulse[channel] = 1'b0;
      channel_hold[channel] = 1'b0;
      channel_scripted[channel] = 1'b0;
      channel_presented[channel] = -1;
      inject_request[channel] = 1'b0;
      inject_tag[channel] = '0;
      inject_data[channel] = '0;
      presented_request[channel] = -1;
      presented_tag[channel] = '0;
      response_held[channel] = 1'b0;
      swap_target[channel] = -1;
      swap_with[channel] = -1;
      offer_changed[channel] = 1'b0;
      most_outstanding[channel] = 0;
      for (int slot = 0; slot < SLOTS; slot++) slot_busy[channel][slot] = 1'b0;
    end
    for (int index = 0; index < COUNTERS; index++) begin
      count[index] = 0;
      for (int entry = 0; entry < HISTORY; entry++) history[index][entry] = 0;
    end
    bench::reset_tokens();

    case (test_name)
      "reset_min": watchdog_ns = 200000.0;
      "random", "latency", "backpressure", "core_reset", "apb_reset", "errors": watchdog_ns = 60000.0;
      default: watchdog_ns = 40000.0;
    endcase
    // The flood step lengthens the latency run by about 11,000 cycles.
    if ($test$plusargs("flood")) watchdog_ns += 20000.0;
    $display("mou_tb: test %s, seed %0d, INTERLEAVE %0d, clk period %.3f ns", test_name, seed, interleave_start, clk_period_ns);

    start_up();
    case (test_name)
      "random": run_random();
      "workload": run_workload();
      "turnaround": run_turnaround();
      "latency": run_latency();
      "tokens": run_tokens();
      "errors": run_errors();
      "backpressure": run_backpressure();
      "apb": run_apb();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "reset_min": run_reset_min();
      default: bench::error($sformatf("unknown test %s", test_name));
    endcase
    stop_requested = 1'b1;
  endtask

  // WATCHDOG
  task automatic watchdog();
    #1;
    #(watchdog_ns);
    bench::fatal({$sformatf("watchdog: test %s still running after %.0f ns:", test_name, watchdog_ns), bench::state_text()});
  endtask

  // PROCESSES
  always @(posedge clk) bench::core_clock_edge();

  always @(negedge clk) bench::swap_offers();

  always @(posedge pclk) bench::apb_clock_edge();

  // CLOCKS
  initial begin
    string text;
    int period_ps;
    if ($value$plusargs("period_ns=%s", text)) clk_period_ns = text.atoreal();
    period_ps = int'(clk_period_ns * 1000.0);
    forever begin
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    int phase_ps;
    void'($value$plusargs("seed=%d", seed));
    phase_ps = 1 + int'((32'(seed) * 32'd2654435761) % 32'd9973);
    #(real'(phase_ps) / 1000.0);
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  initial service();

  initial main();

  initial begin
    wait (stop_requested);
    bench::finish_run();
  end

  initial watchdog();

endmodule
