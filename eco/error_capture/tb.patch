diff --git a/tb/mou_tb.sv b/tb/mou_tb.sv
index eafb008..3fd728b 100644
--- a/tb/mou_tb.sv
+++ b/tb/mou_tb.sv
@@ -14,6 +14,7 @@ module mou_tb;
   localparam logic [11:0] REG_INTERLEAVE = 12'h004;
   localparam logic [11:0] REG_STATUS = 12'h008;
   localparam logic [11:0] REG_COUNTERS = 12'h010;
+  localparam logic [11:0] REG_ERROR_CAPTURE = 12'h02C;
   localparam logic [31:0] ID_VALUE = 32'h4D4F_5501;
   localparam int INTERLEAVE_RESET = 6;
   localparam int TURNAROUND_LIMIT = 5;
@@ -37,6 +38,9 @@ module mou_tb;
   localparam int COUNTERS = 7;
   string counter_name [COUNTERS] = '{"ISSUED", "LOADS_ISSUED", "RESPONSES", "TOKEN_MESSAGES",
                                       "TOKEN_ERRORS", "RESPONSE_ERRORS", "MASK_ERRORS"};
+  localparam int CLASS_TOKEN = 1;
+  localparam int CLASS_RESPONSE = 2;
+  localparam int CLASS_MASK = 3;
 
   // DUT PORTS
   // Every signal at the DUT is public, because the simulator does not see the bench class
@@ -150,12 +154,16 @@ module mou_tb;
   int apb_low_edges = 0;
   int apb_high_edges = 0;
   int pclk_edges = 0;
+  int clk_period_ps = 1111;
+  longint last_clk_ps = 0;                  // time of the last rising edge of clk
+  int apb_idle_since = 0;                   // pclk edge at which the last access ended
   int core_reset_cycle = 0;
   int interleave_now = INTERLEAVE_RESET;   // core copy as the bench expects it
   int apb_interleave = INTERLEAVE_RESET;   // register copy as the bench expects it
   bit transfer_started = 1'b0;
   int reset_release_pclk = 0;
   bit first_access_due = 1'b0;               // a request must be taken as soon as ready rises
+  int tok_ready_cycle = -1;                 // first edge with tokN_ready high after the core reset
 
   // RANDOM NUMBERS
   longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
@@ -247,6 +255,24 @@ module mou_tb;
   int loads_taken [PORTS];                  // loads since the core reset, which fixes the next reorder slot
   int response_ready_low = 0;               // cycles with a chN_rsp_ready low outside reset
 
+  // ERROR CAPTURE MODEL
+  typedef struct {
+    int earliest;                           // edges at which the error can reach the register
+    int latest;
+    int rank;                               // order among errors that reach it at one edge
+    logic [30:0] fields;
+  } capture_error_t;
+  capture_error_t capture_errors [$];       // since the last core reset
+  int capture_clear_earliest [$];           // edges at which each clear can take effect
+  int capture_clear_latest [$];
+  bit capture_clear_known [$];
+  logic [31:0] capture_clear_before [int][$];  // values that each clear can find
+  int capture_start = 0;                    // edge of the last core reset
+  logic [31:0] capture_before_reset [$];    // values before it, for a read that meets it
+  int capture_latency = -1;                 // clk edges from a timed access's start to its core edge
+  int mask_lead = -1;                       // clk edges from a load's ingress to its mask error's capture
+  int channel_accept_cycle [CHANNELS];
+
   // CHANNEL MODELS
   int channel_ready_percent [CHANNELS];
   bit channel_pulse [CHANNELS];
@@ -291,6 +317,8 @@ module mou_tb;
   bit service_slave_error = 1'b0;
   bit service_done = 1'b0;
   bit service_immediate = 1'b0;             // start in this cycle, at a falling edge of pclk
+  int service_start_cycle = 0;              // clk edges up to the access's second pclk edge
+  int service_end_cycle = 0;                // clk edges up to the edge that ended it
 
   // RESET CASES
   localparam int TRANSFER_WRITE = 0;
@@ -642,6 +670,15 @@ module mou_tb;
       sticky_response = 1'b0;
       sticky_mask = 1'b0;
       interleave_now = apb_interleave;
+      capture_before_reset.delete();
+      capture_values(capture_clear_earliest.size() - 1, cycle, cycle, capture_before_reset);
+      capture_errors.delete();
+      capture_clear_earliest.delete();
+      capture_clear_latest.delete();
+      capture_clear_known.delete();
+      capture_clear_before.delete();
+      capture_start = cycle;
+      tok_ready_cycle = -1;
     endfunction
 
     // SAMPLING
@@ -748,6 +785,8 @@ module mou_tb;
           count[COUNT_RESPONSE_ERRORS]++;
           sticky_response = 1'b1;
           inject_request[channel] = 1'b0;
+          note_capture(cycle + 3, cycle + 3, CLASS_RESPONSE, channel,
+                       {ch_rsp_tag[channel][9:7] == 3'd0, 5'd0, ch_rsp_tag[channel]});
         end
         channel_presented[channel] = -1;
       end
@@ -879,7 +918,10 @@ module mou_tb;
           end
           if (presented_request[channel] == id && ch_req_tag[channel] != presented_tag[channel])
             error($sformatf("ch%0d_req_tag changed while ch%0d_req_ready was low", channel, channel));
-          if (op_seen[id] < 0) first_seen(id);
+          if (op_seen[id] < 0) begin
+            first_seen(id);
+            note_mask_error(id, channel);
+          end
           if (ch_req_ready[channel]) begin
             accept(id, channel);
             presented_request[channel] = -1;
@@ -918,6 +960,7 @@ module mou_tb;
       void'(in_flight[op_port[id] * CHANNELS + channel].pop_front());
       op_accept[id] = cycle;
       op_channel[id] = channel;
+      channel_accept_cycle[channel] = cycle;
       count[COUNT_ISSUED]++;
       last_progress = cycle;
       doubleword = op_addr[id][39:3];
@@ -1130,6 +1173,7 @@ module mou_tb;
         core_high_edges++;
         core_low_edges = 0;
         if (core_high_edges > 3 && ch_rsp_ready != '1) response_ready_low++;
+        if (tok_ready != '0 && tok_ready_cycle < 0) tok_ready_cycle = cycle;
         sample_results();
         sample_channel_responses();
         start_latency_clocks();
@@ -1181,6 +1225,7 @@ module mou_tb;
         REG_ID: return "ID";
         REG_INTERLEAVE: return "INTERLEAVE";
         REG_STATUS: return "STATUS";
+        REG_ERROR_CAPTURE: return "ERROR_CAPTURE";
         default: return counter_name[(address - REG_COUNTERS) / 4];
       endcase
     endfunction
@@ -1223,9 +1268,104 @@ module mou_tb;
       if (op_latency[id] < 0) error($sformatf("%s: latency of %s was not measured", what, op_text(id)));
     endfunction
 
+    // ERROR CAPTURE MODEL
+    // Each error is kept with the edges at which it can reach the register, and each clear with
+    // the edges at which it can take effect. A read may return any value that some placement of
+    // them within those edges gives, as the register stood before one edge of the read's window.
+    static function void note_capture(int earliest, int latest, int error_class, int source, logic [15:0] detail);
+      capture_error_t entry;
+      entry.earliest = earliest;
+      entry.latest = latest;
+      entry.rank = 16 * error_class + source;
+      entry.fields = {3'(error_class), 4'(source), 8'd0, detail};
+      capture_errors.push_back(entry);
+    endfunction
+
+    // A load is granted two edges before it is first on its channel, and its mask error reaches
+    // the register at that edge. Where the channel took another request just before, the load
+    // may have waited in the buffer, and only its ingress bounds the grant.
+    static function void note_mask_error(int id, int channel);
+      int earliest;
+      if (op_store[id] || mask_legal(op_mask[id])) return;
+      earliest = channel_accept_cycle[channel] == cycle - 1 ? op_ingress[id] + 3 : cycle;
+      note_capture(earliest, cycle, CLASS_MASK, channel, {5'd0, 3'(op_port[id]), op_mask[id]});
+    endfunction
+
+    // Placed at its earliest edge from the clear, the error is captured when every other error
+    // can fall before the clear, after it, or at its edge behind it.
+    static function bit capture_first(int index, int clear_edge, int last_edge);
+      int edge_at;
+      edge_at = capture_errors[index].earliest > clear_edge ? capture_errors[index].earliest : clear_edge;
+      if (edge_at > capture_errors[index].latest || edge_at > last_edge) return 1'b0;
+      foreach (capture_errors[other])
+        if (other != index && capture_errors[other].earliest >= clear_edge && capture_errors[other].latest <= edge_at
+            && !(capture_errors[other].latest == edge_at && capture_errors[other].rank > capture_errors[index].rank))
+          return 1'b0;
+      return 1'b1;
+    endfunction
+
+    static function bit capture_none(int clear_edge, int last_edge);
+      foreach (capture_errors[other])
+        if (capture_errors[other].earliest >= clear_edge && capture_errors[other].latest <= last_edge) return 1'b0;
+      return 1'b1;
+    endfunction
+
+    static function void add_value(ref logic [31:0] values [$], input logic [31:0] value);
+      foreach (values[index]) if (values[index] == value) return;
+      values.push_back(value);
+    endfunction
+
+    // Values before edge S, for S from first_edge to last_edge, after clear number epoch, or after
+    // the core reset for epoch -1. A clear leaves CLASS, SOURCE and DETAIL as they were.
+    static function void capture_values(int epoch, int first_edge, int last_edge, ref logic [31:0] values [$]);
+      logic [31:0] start [$];
+      logic [31:0] found [$];
+      int clear_low;
+      int clear_high;
+      if (epoch < 0) begin
+        start.push_back(32'd0);
+        clear_low = capture_start;
+        clear_high = capture_start;
+      end else begin
+        if (!capture_clear_known[epoch]) begin
+          capture_values(epoch - 1, capture_clear_earliest[epoch], capture_clear_latest[epoch], found);
+          capture_clear_before[epoch] = found;
+          capture_clear_known[epoch] = 1'b1;
+        end
+        start = capture_clear_before[epoch];
+        clear_low = capture_clear_earliest[epoch];
+        clear_high = capture_clear_latest[epoch];
+      end
+      for (int clear_edge = clear_low; clear_edge <= clear_high; clear_edge++) begin
+        if (first_edge <= clear_edge) foreach (start[index]) add_value(values, start[index]);
+        foreach (capture_errors[index])
+          if (capture_first(index, clear_edge, last_edge - 1)) add_value(values, {1'b1, capture_errors[index].fields});
+        if (capture_none(clear_edge, first_edge - 1))
+          foreach (start[index]) add_value(values, {1'b0, start[index][30:0]});
+      end
+    endfunction
+
+    static function string capture_text(logic [31:0] value);
+      return $sformatf("%08h (VALID %0d CLASS %0d SOURCE %0d DETAIL %04h)", value, value[31], value[30:28], value[27:24],
+                       value[15:0]);
+    endfunction
+
+    // Rising edges of clk up to the given time, an edge at that time included
+    static function int clk_count_at(longint time_ps);
+      return cycle + int'((time_ps - last_clk_ps) / longint'(clk_period_ps));
+    endfunction
+
   endclass
 
   // TEST HELPERS
+  // The time goes through a real variable, because the simulator takes $realtime as an integer
+  // inside an integer cast.
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
   task automatic cycles(input int count_of_cycles);
     repeat (count_of_cycles) @(negedge clk);
   endtask
@@ -1325,6 +1465,8 @@ module mou_tb;
       waited = 0;
       forever begin
         @(posedge pclk);
+        if (waited == 0) service_start_cycle = bench::clk_count_at(now_ps());
+        service_end_cycle = cycle;
         if (!presetn) break;
         if (apb_pready && waited == 0) bench::error($sformatf("APB access to %03h has no wait state", service_address));
         if (apb_pready) begin
@@ -1345,6 +1487,7 @@ module mou_tb;
     apb_psel = 1'b0;
     apb_penable = 1'b0;
     apb_pwdata = bench::random_word();
+    apb_idle_since = pclk_edges;
   endtask
 
   task automatic serve_wait();
@@ -1414,10 +1557,78 @@ module mou_tb;
   endtask
 
   task automatic check_counters();
+    logic [31:0] data;
     cycles(30);
     for (int index = 0; index < COUNTERS; index++)
       expect_register(REG_COUNTERS + 12'(4 * index), count[index]);
     check_status();
+    read_capture(1'b0, data, "");
+  endtask
+
+  // ERROR CAPTURE ACCESSES
+  // The core acts on an access at one clk edge, its core edge. A read returns the register as it
+  // stood before that edge, and a write of 1 to VALID clears it at the next edge, where a new
+  // error is still captured. For a timed access, which starts with the APB idle, the core edge
+  // is capture_latency edges after the last clk edge up to the access's second pclk edge, once
+  // a read racing a capture has measured it. Any other access may act at any edge between its
+  // second pclk edge and its end.
+  task automatic capture_window(input bit timed, output int first_edge, output int last_edge);
+    if (timed && capture_latency >= 0) begin
+      first_edge = service_start_cycle + capture_latency;
+      last_edge = first_edge;
+    end else begin
+      first_edge = service_start_cycle + 1;
+      last_edge = service_end_cycle;
+    end
+  endtask
+
+  task automatic read_capture(input bit timed, output logic [31:0] data, input string what);
+    logic [31:0] values [$];
+    string text;
+    bit slave_error;
+    bit done;
+    int first_edge;
+    int last_edge;
+    apb_access(1'b0, REG_ERROR_CAPTURE, '0, data, slave_error, done);
+    @(negedge clk);
+    if (!done) begin
+      bench::error("APB read of ERROR_CAPTURE did not complete");
+      return;
+    end
+    if (slave_error) bench::error("APB read of ERROR_CAPTURE gave apb_pslverr");
+    capture_window(timed, first_edge, last_edge);
+    bench::capture_values(capture_clear_earliest.size() - 1, first_edge, last_edge, values);
+    if (core_reset_cycle >= service_start_cycle && core_reset_cycle <= last_edge)
+      foreach (capture_before_reset[index]) bench::add_value(values, capture_before_reset[index]);
+    foreach (values[index]) if (data == values[index]) return;
+    text = "";
+    foreach (values[index]) text = {text, "\n  ", bench::capture_text(values[index])};
+    bench::error($sformatf("ERROR_CAPTURE reads %s%s, expected%s", bench::capture_text(data), what, text));
+  endtask
+
+  task automatic write_capture(input logic [31:0] data, input bit timed);
+    int first_edge;
+    int last_edge;
+    write_register(REG_ERROR_CAPTURE, data, 1'b0);
+    if (!data[31]) return;
+    capture_window(timed, first_edge, last_edge);
+    capture_clear_earliest.push_back(first_edge + 1);
+    capture_clear_latest.push_back(last_edge + 1);
+    capture_clear_known.push_back(1'b0);
+  endtask
+
+  // A timed access starts at a falling edge of pclk after eight idle pclk cycles, and its second
+  // rising edge of pclk must not meet a rising edge of clk. The clk edges up to that pclk edge
+  // are known before it starts.
+  task automatic start_timed_access(output int start);
+    longint second_edge;
+    forever begin
+      @(negedge pclk);
+      second_edge = now_ps() + 64'd15000;
+      if (pclk_edges - apb_idle_since >= 8 && presetn && (second_edge - last_clk_ps) % longint'(clk_period_ps) != 0) break;
+    end
+    start = bench::clk_count_at(second_edge);
+    service_immediate = 1'b1;
   endtask
 
   // A counter read in traffic returns a snapshot taken between the start and the end of the
@@ -1577,6 +1788,7 @@ module mou_tb;
 
   // RUN: RANDOM
   task automatic run_random();
+    logic [31:0] data;
     random_settings();
     inject_permille = 1 + bench::random_below(3);
     set_generation(1'b1);
@@ -1590,6 +1802,8 @@ module mou_tb;
         check_counter_in_traffic(COUNT_ISSUED);
         check_counter_in_traffic(COUNT_RESPONSES);
         check_counter_in_traffic(COUNT_MESSAGES);
+        read_capture(1'b0, data, " in traffic");
+        write_capture(32'h8000_0000, 1'b0);
       end
     end
     finish_traffic();
@@ -2633,9 +2847,12 @@ module mou_tb;
   endtask
 
   // RUN: TOKENS
-  task automatic expect_token_error();
+  // A double set from source 0 or 1 (tok0, tok1) or 2 to 5 (the release of channel 0 to 3),
+  // accepted at the given edge, reaches ERROR_CAPTURE two edges later.
+  task automatic expect_token_error(input int source, input int token, input int accepted);
     count[COUNT_TOKEN_ERRORS]++;
     sticky_token = 1'b1;
+    bench::note_capture(accepted + 2, accepted + 2, CLASS_TOKEN, source, 16'(token));
   endtask
 
   // Two waiters on one token: the lower port takes the only instance.
@@ -2727,7 +2944,10 @@ module mou_tb;
       wait_until_seen(waiter, 50);
       consume = op_seen[waiter] - 2;
       if (op_accept[first] == op_accept[second] || op_accept[second] + 1 < consume) begin
-        expect_token_error();
+        if (op_accept[first] == op_accept[second])
+          expect_token_error(2 + (channels[0] > channels[1] ? channels[0] : channels[1]), token, op_accept[second]);
+        else
+          expect_token_error(2 + channels[1], token, op_accept[second]);
         if (op_seen[late] >= 0) bench::error($sformatf("%s issued on a token that was consumed", bench::op_text(late)));
         else send_message(0, token);
       end else begin
@@ -2770,7 +2990,7 @@ module mou_tb;
     cycles(10);
     send_message(1, token);
     cycles(10);
-    expect_token_error();
+    expect_token_error(1, token, tok_accept_cycle[1]);
     tokens_one_instance(token);
 
     tok_gap_percent = 0;
@@ -2778,7 +2998,7 @@ module mou_tb;
     send_message(1, token);
     cycles(10);
     if (tok_accept_cycle[0] != tok_accept_cycle[1]) bench::error("the two token ports did not take one token in one cycle");
-    expect_token_error();
+    expect_token_error(1, token, tok_accept_cycle[1]);
     tokens_one_instance(token);
 
     first = bench::directed_op(bench::random_below(PORTS), bench::random_below(CHANNELS), 1'b1);
@@ -2789,7 +3009,7 @@ module mou_tb;
     bench::set_release(second, token);
     bench::queue_op(second);
     wait_idle(200);
-    expect_token_error();
+    expect_token_error(2 + op_channel[second], token, op_accept[second]);
     tokens_one_instance(token);
     token_free.push_back(token);
     expect_register(REG_COUNTERS + 4 * COUNT_TOKEN_ERRORS, count[COUNT_TOKEN_ERRORS]);
@@ -2917,7 +3137,7 @@ module mou_tb;
       channel_ready_percent[channel] = 100;
       wait_until_accepted(producer, 50);
       if (tok_accept_cycle[index] != op_accept[producer]) bench::error("the message and the release did not meet in one cycle");
-      expect_token_error();
+      expect_token_error(2 + channel, token, op_accept[producer]);
       tokens_one_instance(token);
       token_free.push_back(token);
     end
@@ -3029,6 +3249,389 @@ module mou_tb;
     wait_idle(1000);
   endtask
 
+  // ERROR CAPTURE: CLASSES
+  task automatic claim_token(input int token);
+    foreach (token_free[index])
+      if (token_free[index] == token) begin
+        token_free.delete(index);
+        token_set_cycle[token] = -1;
+        return;
+      end
+    bench::fatal($sformatf("token %0d is not free", token));
+  endtask
+
+  // A waiter takes the one instance that a double set leaves.
+  task automatic consume_token(input int token);
+    int id;
+    id = bench::directed_op(bench::random_below(PORTS), bench::random_below(CHANNELS), 1'b1);
+    bench::set_wait(id, token, 1'b0);
+    bench::queue_op(id);
+    wait_until_seen(id, 1000);
+    token_free.push_back(token);
+  endtask
+
+  task automatic capture_token(input int source, input int token);
+    logic [31:0] data;
+    int producer;
+    claim_token(token);
+    write_capture(32'h8000_0000, 1'b0);
+    send_message(source == 1 ? 1 : 0, token);
+    cycles(10);
+    if (source < 2) begin
+      send_message(source, token);
+      cycles(10);
+      expect_token_error(source, token, tok_accept_cycle[source]);
+    end else begin
+      producer = bench::directed_op(bench::random_below(PORTS), source - 2, 1'b1);
+      bench::set_release(producer, token);
+      bench::queue_op(producer);
+      wait_until_accepted(producer, 200);
+      expect_token_error(source, token, op_accept[producer]);
+      cycles(10);
+    end
+    read_capture(1'b0, data, $sformatf(" after a double set of token %0d from source %0d", token, source));
+    consume_token(token);
+  endtask
+
+  // A bad upper tag on a slot that is outstanding, with the slot's own response in the next
+  // cycle, then a free slot.
+  task automatic capture_responses(input int channel);
+    logic [31:0] data;
+    int load;
+    write_capture(32'h8000_0000, 1'b0);
+    load = bench::directed_op(bench::random_below(PORTS), channel, 1'b0);
+    channel_hold[channel] = 1'b1;
+    bench::queue_op(load);
+    wait_until_accepted(load, 200);
+    response_order[channel].push_back(load);
+    channel_hold[channel] = 1'b0;
+    inject_response(channel, {3'(1 + bench::random_below(7)), op_tag[load][6:0]});
+    wait_idle(300);
+    if (op_response[load] != capture_errors[capture_errors.size() - 1].earliest - 2)
+      bench::error($sformatf("ch%0d took the load's response %0d cycles after the bad tag, planned 1", channel,
+                             op_response[load] - capture_errors[capture_errors.size() - 1].earliest + 3));
+    read_capture(1'b0, data, $sformatf(" after a bad tag on ch%0d", channel));
+    write_capture(32'h8000_0000, 1'b0);
+    inject_response(channel, {3'b000, 7'(bench::random_word())});
+    cycles(10);
+    read_capture(1'b0, data, $sformatf(" after a response to a free slot on ch%0d", channel));
+  endtask
+
+  // The load reaches the register at the edge at which it is first on its channel.
+  task automatic capture_mask(input int channel, input int port);
+    logic [31:0] data;
+    int id;
+    write_capture(32'h8000_0000, 1'b0);
+    id = bench::directed_op(port, channel, 1'b0);
+    op_mask[id] = bench::illegal_load_mask();
+    bench::queue_op(id);
+    wait_idle(300);
+    read_capture(1'b0, data, $sformatf(" after %s", bench::op_text(id)));
+    mask_lead = op_seen[id] - op_ingress[id];
+  endtask
+
+  task automatic capture_classes();
+    logic [7:0] tokens [6] = '{8'hA5, 8'h5A, 8'hFF, 8'h81, 8'h3C, 8'hC3};
+    for (int source = 0; source < 6; source++) capture_token(source, tokens[source]);
+    for (int channel = 0; channel < CHANNELS; channel++) capture_responses(channel);
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      capture_mask(channel, channel);
+      capture_mask(channel, channel + 4);
+    end
+  endtask
+
+  // ERROR CAPTURE: CAPTURE, CLEAR, SECOND CAPTURE
+  // The first error is held through later ones, a write with VALID 0 changes nothing, and a clear
+  // leaves CLASS, SOURCE and DETAIL until the next error.
+  task automatic capture_and_clear();
+    logic [31:0] data;
+    int id;
+    write_capture(32'h8000_0000, 1'b0);
+    inject_response(1, {3'd3, 7'h11});
+    cycles(10);
+    read_capture(1'b0, data, " after the first error");
+    inject_response(0, {3'd4, 7'h22});
+    cycles(10);
+    read_capture(1'b0, data, " after a second error with VALID set");
+    write_capture(32'h7FFF_FFFF, 1'b0);
+    read_capture(1'b0, data, " after a write with VALID 0");
+    write_capture(32'h8000_0000, 1'b0);
+    read_capture(1'b0, data, " after a clear");
+    id = bench::directed_op(5, 2, 1'b0);
+    op_mask[id] = bench::illegal_load_mask();
+    bench::queue_op(id);
+    wait_idle(300);
+    read_capture(1'b0, data, " after the second capture");
+  endtask
+
+  // ERROR CAPTURE: ERRORS AT ONE EDGE
+  // Each planned error is started at the falling edge of clk that brings it to the register at
+  // its planned edge: a token message, or the pulse of a held channel whose front store
+  // releases, four edges ahead, an injected response five ahead, and a load mask_lead + 2 ahead.
+  // An error planned one edge late must lose to any other.
+  localparam int PLAN_MESSAGE = 0;
+  localparam int PLAN_RELEASE = 1;
+  localparam int PLAN_RESPONSE = 2;
+  localparam int PLAN_LOAD = 3;
+  int plan_kind [$];
+  int plan_unit [$];                        // port or channel
+  int plan_value [$];                       // token, tag or operation
+  int plan_late [$];                        // edges after the planned edge
+  int plan_tokens [$];                      // set twice, to be consumed afterwards
+
+  function automatic int plan_lead(input int kind);
+    case (kind)
+      PLAN_MESSAGE, PLAN_RELEASE: return 4;
+      PLAN_RESPONSE: return 5;
+      default: return mask_lead + 2;
+    endcase
+  endfunction
+
+  task automatic plan_message(input int port, input int token);
+    claim_token(token);
+    send_message(port, token);
+    plan_kind.push_back(PLAN_MESSAGE);
+    plan_unit.push_back(port);
+    plan_value.push_back(token);
+    plan_late.push_back(0);
+    plan_tokens.push_back(token);
+  endtask
+
+  task automatic plan_release(input int channel, input int token);
+    int producer;
+    claim_token(token);
+    send_message(0, token);
+    channel_ready_percent[channel] = 0;
+    producer = bench::directed_op(bench::random_below(PORTS), channel, 1'b1);
+    bench::set_release(producer, token);
+    bench::queue_op(producer);
+    wait_until_seen(producer, 200);
+    plan_kind.push_back(PLAN_RELEASE);
+    plan_unit.push_back(channel);
+    plan_value.push_back(producer);
+    plan_late.push_back(0);
+    plan_tokens.push_back(token);
+  endtask
+
+  task automatic plan_response(input int channel, input logic [9:0] tag);
+    plan_kind.push_back(PLAN_RESPONSE);
+    plan_unit.push_back(channel);
+    plan_value.push_back(int'(tag));
+    plan_late.push_back(0);
+  endtask
+
+  task automatic plan_load(input int channel, input int port);
+    int id;
+    id = bench::directed_op(port, channel, 1'b0);
+    op_mask[id] = bench::illegal_load_mask();
+    plan_kind.push_back(PLAN_LOAD);
+    plan_unit.push_back(channel);
+    plan_value.push_back(id);
+    plan_late.push_back(0);
+  endtask
+
+  task automatic run_plan(input string what);
+    logic [31:0] data;
+    int target;
+    int first;
+    int reached;
+    cycles(10);
+    write_capture(32'h8000_0000, 1'b0);
+    first = capture_errors.size();
+    target = cycle + 30;
+    for (int lead = 29; lead > 0; lead--)
+      foreach (plan_kind[index])
+        if (plan_lead(plan_kind[index]) - plan_late[index] == lead) begin
+          wait_for_cycle(target - lead);
+          case (plan_kind[index])
+            PLAN_MESSAGE: send_message(plan_unit[index], plan_value[index]);
+            PLAN_RELEASE: channel_pulse[plan_unit[index]] = 1'b1;
+            PLAN_RESPONSE: begin
+              inject_tag[plan_unit[index]] = 10'(plan_value[index]);
+              inject_data[plan_unit[index]] = bench::random_double();
+              inject_request[plan_unit[index]] = 1'b1;
+            end
+            default: bench::queue_op(plan_value[index]);
+          endcase
+        end
+    cycles(20);
+    foreach (plan_kind[index])
+      case (plan_kind[index])
+        PLAN_MESSAGE: expect_token_error(plan_unit[index], plan_value[index], tok_accept_cycle[plan_unit[index]]);
+        PLAN_RELEASE: expect_token_error(2 + plan_unit[index], op_rel_token[plan_value[index]], op_accept[plan_value[index]]);
+        default: ;
+      endcase
+    reached = 0;
+    for (int index = first; index < capture_errors.size(); index++)
+      foreach (plan_late[late])
+        if (capture_errors[index].earliest == target + plan_late[late] && capture_errors[index].latest == target + plan_late[late]) begin
+          reached++;
+          plan_late.delete(late);
+          break;
+        end
+    if (plan_late.size() > 0)
+      bench::error($sformatf("%0d of %0d errors planned from edge %0d (%s) reached the register as planned", reached,
+                             plan_kind.size(), target, what));
+    read_capture(1'b0, data, $sformatf(" after %s", what));
+    set_channels(100);
+    wait_idle(500);
+    foreach (plan_tokens[index]) consume_token(plan_tokens[index]);
+    plan_kind.delete();
+    plan_unit.delete();
+    plan_value.delete();
+    plan_late.delete();
+    plan_tokens.delete();
+  endtask
+
+  // Token before response before mask, and the lowest SOURCE within a class. Each case puts the
+  // loser on the lower SOURCE where it can.
+  task automatic capture_priority();
+    plan_message(0, 8'h21);
+    plan_message(1, 8'h42);
+    cycles(10);
+    run_plan("double sets on tok0 and tok1 at one edge");
+    plan_release(3, 8'h63);
+    plan_release(1, 8'h84);
+    cycles(10);
+    run_plan("double releases on ch3 and ch1 at one edge");
+    plan_release(0, 8'hA5);
+    plan_message(1, 8'hC6);
+    cycles(10);
+    run_plan("a double release on ch0 and a double set on tok1 at one edge");
+    plan_release(3, 8'hE7);
+    plan_response(0, {3'd2, 7'h15});
+    cycles(10);
+    run_plan("a double release on ch3 and a bad tag on ch0 at one edge");
+    plan_response(3, {3'd6, 7'h2A});
+    plan_response(1, {3'd0, 7'h3B});
+    run_plan("responses on ch3 and ch1 at one edge");
+    plan_load(0, 4);
+    plan_response(2, {3'd7, 7'h4C});
+    run_plan("a bad mask on ch0 and a bad tag on ch2 at one edge");
+    plan_load(3, 6);
+    plan_load(1, 2);
+    run_plan("bad masks on ch3 and ch1 at one edge");
+    plan_load(0, 1);
+    plan_response(0, {3'd1, 7'h5D});
+    plan_message(1, 8'h18);
+    cycles(10);
+    run_plan("a bad mask, a bad tag and a double set at one edge");
+    plan_load(2, 3);
+    plan_message(1, 8'h39);
+    plan_late[1] = 1;
+    cycles(10);
+    run_plan("a bad mask and a double set one edge later");
+    plan_response(3, {3'd3, 7'h6E});
+    plan_message(0, 8'h5B);
+    plan_late[1] = 1;
+    cycles(10);
+    run_plan("a bad tag and a double set one edge later");
+    plan_load(1, 7);
+    plan_response(0, {3'd4, 7'h7F});
+    plan_late[1] = 1;
+    run_plan("a bad mask and a bad tag one edge later");
+  endtask
+
+  // ERROR CAPTURE: READ RACING A CAPTURE
+  // A bad tag reaches the register 0 to 11 edges after the start of a timed read. Each read must
+  // return either the register before the error or after it, and the error must be in every
+  // read that it reaches before some fixed offset and in no read from there on. That offset is
+  // the core edge of a timed access, which later timed accesses are held to.
+  task automatic capture_read_race();
+    logic [31:0] previous;
+    logic [31:0] data;
+    int start;
+    int reached;
+    int last_new;
+    int first_old;
+    last_new = -1;
+    first_old = 1000;
+    for (int offset = 0; offset < 14; offset++) begin
+      if (offset == 12) begin
+        if (last_new < 0 || first_old > 11 || last_new + 1 != first_old) break;
+        capture_latency = first_old;
+        $display("reads racing a capture: core edge %0d clk edges after the access's second pclk edge", capture_latency);
+      end
+      write_capture(32'h8000_0000, 1'b0);
+      read_capture(1'b0, previous, " after a clear");
+      start_timed_access(start);
+      reached = offset < 12 ? offset : capture_latency + offset - 13;
+      fork
+        read_capture(offset >= 12, data, $sformatf(" in a read that a capture %0d edges after its start races", reached));
+        begin
+          wait_for_cycle(start + reached - 5);
+          inject_response(offset % CHANNELS, {3'(1 + offset % 7), 7'(9 * offset + 5)});
+        end
+      join
+      if (service_start_cycle != start)
+        bench::error($sformatf("timed read started %0d clk edges after the bench's plan", service_start_cycle - start));
+      if (capture_errors[capture_errors.size() - 1].earliest != start + reached)
+        bench::error($sformatf("the racing error reached the register %0d edges after the read's start, planned %0d",
+                               capture_errors[capture_errors.size() - 1].earliest - start, reached));
+      if (offset < 12) begin
+        if (data[31] && reached > last_new) last_new = reached;
+        if (!data[31] && reached < first_old) first_old = reached;
+      end
+    end
+    if (capture_latency < 0)
+      bench::error($sformatf("reads racing a capture found the error up to offset %0d and missed it from offset %0d",
+                             last_new, first_old));
+  endtask
+
+  // ERROR CAPTURE: ERROR IN THE CYCLE OF A CLEAR
+  // The clear's write is timed, so its core edge E is known. An error that reaches the register at
+  // E + 1, where VALID falls, or later is held; one at E is lost with the old error.
+  task automatic capture_clear_cycle();
+    logic [31:0] held;
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [9:0] tag;
+    int start;
+    int reached;
+    if (capture_latency < 0) return;
+    for (int offset = 0; offset < 3; offset++) begin
+      write_capture(32'h8000_0000, 1'b0);
+      inject_response(offset, {3'd5, 7'(17 * offset + 3)});
+      cycles(10);
+      read_capture(1'b0, held, " with an error held");
+      tag = {3'(offset + 1), 7'(23 * offset + 40)};
+      start_timed_access(start);
+      reached = capture_latency + offset;
+      fork
+        write_capture(32'h8000_0000, 1'b1);
+        begin
+          wait_for_cycle(start + reached - 5);
+          inject_response(3 - offset, tag);
+        end
+      join
+      cycles(10);
+      read_capture(1'b0, data, $sformatf(" after an error %0d edges after a clear's core edge", offset));
+      expected = offset == 0 ? {1'b0, held[30:0]} : {1'b1, 3'(CLASS_RESPONSE), 4'(3 - offset), 8'd0, 6'd0, tag};
+      if (capture_errors[capture_errors.size() - 1].earliest != start + reached)
+        bench::error($sformatf("the error reached the register %0d edges after the clear's start, planned %0d",
+                               capture_errors[capture_errors.size() - 1].earliest - start, reached));
+      else if (data != expected)
+        bench::error($sformatf("an error %0d edges after a clear's core edge leaves %s, expected %s", offset,
+                               bench::capture_text(data), bench::capture_text(expected)));
+    end
+  endtask
+
+  task automatic run_error_capture();
+    int port_gap;
+    int tok_gap;
+    port_gap = port_gap_percent;
+    tok_gap = tok_gap_percent;
+    port_gap_percent = 0;
+    tok_gap_percent = 0;
+    capture_classes();
+    capture_and_clear();
+    capture_priority();
+    capture_read_race();
+    capture_clear_cycle();
+    port_gap_percent = port_gap;
+    tok_gap_percent = tok_gap;
+  endtask
+
   task automatic run_errors();
     set_channels(100);
     set_sinks(100);
@@ -3042,6 +3645,8 @@ module mou_tb;
     check_status();
     clear_status(STATUS_MASK_ERROR);
     check_status();
+    run_error_capture();
+    check_counters();
     random_settings();
     illegal_percent = 10;
     inject_permille = 8;
@@ -3202,7 +3807,7 @@ module mou_tb;
 
   // RUN: APB
   task automatic apb_register_map();
-    logic [11:0] unmapped [8] = '{12'h00C, 12'h02C, 12'h030, 12'h100, 12'h400, 12'hFFC, 12'h001, 12'h016};
+    logic [11:0] unmapped [8] = '{12'h00C, 12'h02E, 12'h030, 12'h100, 12'h400, 12'hFFC, 12'h001, 12'h016};
     logic [31:0] data;
     bit slave_error;
     bit done;
@@ -3259,7 +3864,7 @@ module mou_tb;
     cycles(5);
     send_message(1, token);
     cycles(10);
-    expect_token_error();
+    expect_token_error(1, token, tok_accept_cycle[1]);
     id = bench::directed_op(0, 1, 1'b0);
     bench::set_wait(id, token, 1'b0);
     bench::queue_op(id);
@@ -3349,6 +3954,33 @@ module mou_tb;
     end
   endtask
 
+  // ERROR_CAPTURE takes a write without an error and acts only on bit 31, and writes of STATUS
+  // and ERROR_CAPTURE clear only their own bits.
+  task automatic apb_capture_writes();
+    logic [31:0] data;
+    int id;
+    write_capture(32'h8000_0000, 1'b0);
+    id = bench::directed_op(6, 1, 1'b0);
+    op_mask[id] = bench::illegal_load_mask();
+    bench::queue_op(id);
+    wait_idle(300);
+    inject_response(2, {3'b000, 7'(bench::random_word())});
+    cycles(10);
+    read_capture(1'b0, data, " after a bad mask");
+    write_capture(32'h7FFF_FFFF, 1'b0);
+    read_capture(1'b0, data, " after a write of 7fffffff");
+    check_status();
+    write_register(REG_STATUS, 32'h8000_0000, 1'b0);
+    read_capture(1'b0, data, " after a STATUS write of 80000000");
+    write_capture(32'hFFFF_FFFF, 1'b0);
+    read_capture(1'b0, data, " after a write of ffffffff");
+    check_status();
+    clear_status(STATUS_MASK_ERROR);
+    clear_status(STATUS_RESPONSE_ERROR);
+    check_status();
+    read_capture(1'b0, data, " after STATUS clears");
+  endtask
+
   task automatic run_apb();
     set_channels(100);
     set_sinks(100);
@@ -3359,6 +3991,7 @@ module mou_tb;
     apb_register_map();
     apb_counters();
     apb_sticky_bits();
+    apb_capture_writes();
     apb_interleave_in_flight();
     random_settings();
     set_generation(1'b1);
@@ -3465,6 +4098,59 @@ module mou_tb;
     expect_config_after_reset();
   endtask
 
+  // rst_n alone in mid-traffic with an error held. ERROR_CAPTURE must read 0 after it, from a
+  // read that starts during the reset, or, with one token on both token ports in the first
+  // cycle that they are ready, hold the double set of tok1. Traffic after the reset sends no
+  // token message, so those two are the first.
+  task automatic core_reset_with_capture(input bit first_error);
+    logic [31:0] data;
+    int inject;
+    int illegal;
+    int messages;
+    int tok_gap;
+    int token;
+    inject = inject_permille;
+    illegal = illegal_percent;
+    messages = message_percent;
+    tok_gap = tok_gap_percent;
+    inject_permille = 0;
+    illegal_percent = 0;
+    message_percent = 0;
+    tok_gap_percent = 0;
+    inject_response(bench::random_below(CHANNELS), {3'(1 + bench::random_below(7)), 7'(bench::random_word())});
+    cycles(10);
+    read_capture(1'b0, data, " before the core reset");
+    if (!data[31]) bench::error("ERROR_CAPTURE has VALID clear after an error");
+    fork
+      pulse_core_reset(0);
+      begin
+        cycles(6);
+        if (first_error) begin
+          token = bench::allocate_token();
+          send_message(0, token);
+          send_message(1, token);
+        end else begin
+          read_capture(1'b0, data, " from a read that started in the core reset");
+          if (!rst_n) bench::error("ERROR_CAPTURE read ended before the core reset did");
+        end
+      end
+    join
+    if (first_error) begin
+      while (tok_pending[0].size() > 0 || tok_pending[1].size() > 0) cycles(1);
+      if (tok_accept_cycle[0] != tok_ready_cycle || tok_accept_cycle[1] != tok_ready_cycle)
+        bench::error($sformatf("token messages taken at cycles %0d and %0d after the core reset, ready from cycle %0d",
+                               tok_accept_cycle[0], tok_accept_cycle[1], tok_ready_cycle));
+      expect_token_error(1, token, tok_accept_cycle[1]);
+    end
+    expect_config_after_reset();
+    read_capture(1'b0, data, first_error ? " after a double set in the first cycle after the core reset" : " after the core reset");
+    if (first_error) consume_token(token);
+    inject_permille = inject;
+    illegal_percent = illegal;
+    message_percent = messages;
+    tok_gap_percent = tok_gap;
+  endtask
+
   task automatic run_core_reset();
     random_settings();
     inject_permille = 1;
@@ -3481,10 +4167,31 @@ module mou_tb;
       endcase
       cycles(200);
     end
+    core_reset_with_capture(1'b0);
+    cycles(200);
+    core_reset_with_capture(1'b1);
+    cycles(200);
     finish_traffic();
   endtask
 
   // RUN: APB RESET
+  // presetn alone in mid-traffic leaves ERROR_CAPTURE as it was, read in the first APB cycle
+  // after the reset.
+  task automatic apb_reset_with_capture();
+    logic [31:0] held;
+    logic [31:0] data;
+    inject_response(bench::random_below(CHANNELS), {3'(1 + bench::random_below(7)), 7'(bench::random_word())});
+    cycles(10);
+    read_capture(1'b0, held, " before the APB reset");
+    pulse_apb_reset(0);
+    service_immediate = 1'b1;
+    read_capture(1'b0, data, " in the first APB cycle after the APB reset");
+    if (data != held)
+      bench::error($sformatf("ERROR_CAPTURE reads %s after the APB reset, %s before it", bench::capture_text(data),
+                             bench::capture_text(held)));
+    expect_config_after_reset();
+  endtask
+
   task automatic run_apb_reset();
     logic [31:0] data;
     bit slave_error;
@@ -3523,6 +4230,8 @@ module mou_tb;
       check_counter_in_traffic(COUNT_LOADS);
       cycles(200);
     end
+    apb_reset_with_capture();
+    cycles(200);
     finish_traffic();
   endtask
 
@@ -3862,7 +4571,10 @@ module mou_tb;
   endtask
 
   // PROCESSES
-  always @(posedge clk) bench::core_clock_edge();
+  always @(posedge clk) begin
+    last_clk_ps = now_ps();
+    bench::core_clock_edge();
+  end
 
   always @(posedge pclk) bench::apb_clock_edge();
 
@@ -3872,6 +4584,7 @@ module mou_tb;
     int period_ps;
     if ($value$plusargs("period_ns=%s", text)) clk_period_ns = text.atoreal();
     period_ps = int'(clk_period_ns * 1000.0);
+    clk_period_ps = period_ps;
     forever begin
       #(real'(period_ps / 2) / 1000.0);
       clk = 1'b1;
diff --git a/tb/reset_x_tb.sv b/tb/reset_x_tb.sv
index c66e93e..6c8e58c 100644
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -94,6 +94,7 @@ module reset_x_tb;
   wire [3:0]  ch_rsp_ready;
   wire        apb_pready;
   wire        apb_pslverr;
+  wire [31:0] apb_prdata;
   wire [32:0] scan_out;
 
   mou dut (
@@ -265,7 +266,7 @@ module reset_x_tb;
     .apb_pwrite(apb_pwrite),
     .apb_paddr(apb_paddr),
     .apb_pwdata(apb_pwdata),
-    .apb_prdata(),
+    .apb_prdata(apb_prdata),
     .apb_pready(apb_pready),
     .apb_pslverr(apb_pslverr)
   );
@@ -392,6 +393,25 @@ module reset_x_tb;
       end
     end
 
+    // ERROR_CAPTURE after reset
+    @(negedge pclk);
+    apb_psel = 1'b1;
+    apb_pwrite = 1'b0;
+    apb_paddr = 12'h02C;
+    @(negedge pclk);
+    apb_penable = 1'b1;
+    start = pclk_edges;
+    do @(posedge pclk); while (apb_pready !== 1'b1 && pclk_edges < start + 100);
+    if (apb_pready !== 1'b1) begin
+      error("capture ready", "ERROR_CAPTURE read got no apb_pready in 100 pclk cycles");
+    end
+    else if (apb_pslverr !== 1'b0 || apb_prdata !== 32'd0) begin
+      error("capture value", $sformatf("ERROR_CAPTURE reads %h with apb_pslverr %b after reset, expected 00000000", apb_prdata, apb_pslverr));
+    end
+    @(negedge pclk);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+
     if (errors == 0) begin
       $display("RESET X PASS %0d clk and %0d pclk edges checked", clk_edges, pclk_edges);
     end
