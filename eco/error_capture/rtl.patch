diff -ruN a/rtl/mou.sv b/rtl/mou.sv
--- a/rtl/mou.sv
+++ b/rtl/mou.sv
@@ -346,6 +346,8 @@
   logic [1:0]       token_ready;
   logic [1:0]       token_message_count;
   logic [2:0]       token_error_count;
+  logic [5:0]       token_error_flags;
+  logic [7:0]       token_error_id;
 
   mou_scoreboard u_scoreboard (
     .clk                 (clk),
@@ -363,7 +365,9 @@
     .message_valid       (message_valid),
     .message_id          (message_id),
     .token_message_count (token_message_count),
-    .token_error_count   (token_error_count)
+    .token_error_count   (token_error_count),
+    .error_flags         (token_error_flags),
+    .error_id            (token_error_id)
   );
 
   assign tok0_ready = token_ready[0];
@@ -382,6 +386,10 @@
   logic [2:0]       issued_count;
   logic [2:0]       loads_issued_count;
   logic [2:0]       mask_error_count;
+  logic             mask_error_valid;
+  logic [1:0]       mask_error_channel;
+  logic [2:0]       mask_error_queue;
+  logic [7:0]       mask_error_mask;
 
   mou_issue u_issue (
     .clk                   (clk),
@@ -445,7 +453,11 @@
     .channel_buffers_empty (channel_buffers_empty),
     .issued_count          (issued_count),
     .loads_issued_count    (loads_issued_count),
-    .mask_error_count      (mask_error_count)
+    .mask_error_count      (mask_error_count),
+    .mask_error_valid      (mask_error_valid),
+    .mask_error_channel    (mask_error_channel),
+    .mask_error_queue      (mask_error_queue),
+    .mask_error_mask       (mask_error_mask)
   );
 
   // COMPLETION BANKS
@@ -491,6 +503,7 @@
   logic [3:0][6:0]  result_slot;
   logic [3:0][63:0] result_data;
   logic [3:0]       response_error;
+  logic [3:0][9:0]  response_error_tag;
 
   mou_response u_response0 (
     .clk            (clk),
@@ -518,7 +531,8 @@
     .result_queue   (result_queue[0]),
     .result_slot    (result_slot[0]),
     .result_data    (result_data[0]),
-    .response_error (response_error[0])
+    .response_error (response_error[0]),
+    .error_tag      (response_error_tag[0])
   );
 
   mou_response u_response1 (
@@ -547,7 +561,8 @@
     .result_queue   (result_queue[1]),
     .result_slot    (result_slot[1]),
     .result_data    (result_data[1]),
-    .response_error (response_error[1])
+    .response_error (response_error[1]),
+    .error_tag      (response_error_tag[1])
   );
 
   mou_response u_response2 (
@@ -576,7 +591,8 @@
     .result_queue   (result_queue[2]),
     .result_slot    (result_slot[2]),
     .result_data    (result_data[2]),
-    .response_error (response_error[2])
+    .response_error (response_error[2]),
+    .error_tag      (response_error_tag[2])
   );
 
   mou_response u_response3 (
@@ -605,7 +621,8 @@
     .result_queue   (result_queue[3]),
     .result_slot    (result_slot[3]),
     .result_data    (result_data[3]),
-    .response_error (response_error[3])
+    .response_error (response_error[3]),
+    .error_tag      (response_error_tag[3])
   );
 
   assign lane_ready = {ch3_rsp_ready, ch2_rsp_ready, ch1_rsp_ready, ch0_rsp_ready};
@@ -803,6 +820,8 @@
   logic [6:0][31:0] counter_values;
   logic [2:0]       error_status;
   logic [2:0]       error_clear;
+  logic [31:0]      capture_word;
+  logic             capture_clear;
 
   assign unit_empty = (&ingress_empty) & channel_buffers_empty & banks_empty;
 
@@ -824,6 +843,8 @@
     .counter_values     (counter_values),
     .error_status       (error_status),
     .error_clear        (error_clear),
+    .capture_word       (capture_word),
+    .capture_clear      (capture_clear),
     .interleave         (interleave),
     .interleave_pending (interleave_pending),
     .config_valid       (config_valid)
@@ -846,4 +867,21 @@
     .error_status         (error_status)
   );
 
+  // ERROR CAPTURE
+  mou_error_capture u_error_capture (
+    .clk                (clk),
+    .reset              (core_reset),
+    .scan_en            (scan_en),
+    .token_flags        (token_error_flags),
+    .token_id           (token_error_id),
+    .response_error     (response_error),
+    .response_tag       (response_error_tag),
+    .mask_error_valid   (mask_error_valid),
+    .mask_error_channel (mask_error_channel),
+    .mask_error_queue   (mask_error_queue),
+    .mask_error_mask    (mask_error_mask),
+    .capture_clear      (capture_clear),
+    .capture_word       (capture_word)
+  );
+
 endmodule
diff -ruN a/rtl/mou_apb.sv b/rtl/mou_apb.sv
--- a/rtl/mou_apb.sv
+++ b/rtl/mou_apb.sv
@@ -19,6 +19,8 @@
   input  logic [6:0][31:0] counter_values,   // ISSUED to MASK_ERRORS in address order
   input  logic [2:0]       error_status,     // mask, response, token
   output logic [2:0]       error_clear,
+  input  logic [31:0]      capture_word,
+  output logic             capture_clear,
   output logic [5:0]       interleave,
   output logic             interleave_pending,
   output logic             config_valid
@@ -33,6 +35,7 @@
 
   localparam logic [3:0] INDEX_INTERLEAVE = 4'd1;
   localparam logic [3:0] INDEX_STATUS = 4'd2;
+  localparam logic [3:0] INDEX_CAPTURE = 4'd11;
 
   // The handshake is four-phase on levels, not toggles, so that a reset of
   // one side alone can never be read as a new command. A reset only forces
@@ -68,6 +71,7 @@
   logic       select_interleave;
   logic       select_status;
   logic       select_counter;
+  logic       select_capture;
   logic       interleave_legal;
   logic       access_to_core;
   logic       access_error;
@@ -79,9 +83,10 @@
   assign select_interleave = access_address == 12'h004;
   assign select_status = access_address == 12'h008;
   assign select_counter = access_address[11:6] == 6'd0 && access_address[1:0] == 2'd0 && access_address[5:2] >= 4'd4 && access_address[5:2] <= 4'd10;
+  assign select_capture = access_address == 12'h02C;
   assign interleave_legal = access_data >= 32'd3 && access_data <= 32'd38;
 
-  assign access_to_core = access_write ? (select_status | (select_interleave & interleave_legal)) : (select_status | select_counter);
+  assign access_to_core = access_write ? (select_status | select_capture | (select_interleave & interleave_legal)) : (select_status | select_counter | select_capture);
   assign access_error = access_write ? ~access_to_core : ~(access_to_core | select_id | select_interleave);
 
   always_comb begin
@@ -91,6 +96,9 @@
     end else if (select_interleave) begin
       access_command = COMMAND_CONFIG;
       access_argument = access_data[5:0];
+    end else if (select_capture) begin
+      access_command = COMMAND_CLEAR;
+      access_argument = {2'd0, access_data[31], 3'd0};
     end else begin
       access_command = COMMAND_CLEAR;
       access_argument = {3'd0, access_data[6:4]};
@@ -400,6 +408,15 @@
     end
   end
 
+  // CLK: ERROR CAPTURE CLEAR
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      capture_clear <= 1'b0;
+    end else begin
+      capture_clear <= command_valid & command_kind == COMMAND_CLEAR & command_argument[3];
+    end
+  end
+
   // CLK: READ SNAPSHOT
   logic        snapshot_load;
   logic        snapshot_clk;
@@ -420,6 +437,7 @@
       4'd8: snapshot_next = counter_values[4];
       4'd9: snapshot_next = counter_values[5];
       4'd10: snapshot_next = counter_values[6];
+      INDEX_CAPTURE: snapshot_next = capture_word;
       default: snapshot_next = 32'd0;
     endcase
   end
diff -ruN a/rtl/mou_error_capture.sv b/rtl/mou_error_capture.sv
--- a/rtl/mou_error_capture.sv
+++ b/rtl/mou_error_capture.sv
@@ -0,0 +1,100 @@
+// Error capture register, holding the first error seen while its valid bit is clear.
+module mou_error_capture (
+  input  logic            clk,
+  input  logic            reset,
+  input  logic            scan_en,
+
+  // TOKEN ERRORS
+  input  logic [5:0]      token_flags,         // tok0, tok1, releases of channels 0 to 3
+  input  logic [7:0]      token_id,
+
+  // RESPONSE ERRORS
+  input  logic [3:0]      response_error,
+  input  logic [3:0][9:0] response_tag,
+
+  // MASK ERRORS
+  input  logic            mask_error_valid,
+  input  logic [1:0]      mask_error_channel,
+  input  logic [2:0]      mask_error_queue,
+  input  logic [7:0]      mask_error_mask,
+
+  input  logic            capture_clear,
+  output logic [31:0]     capture_word
+);
+
+  localparam logic [2:0] CLASS_TOKEN = 3'd1;
+  localparam logic [2:0] CLASS_RESPONSE = 3'd2;
+  localparam logic [2:0] CLASS_MASK = 3'd3;
+
+  logic        any_error;
+  logic [2:0]  next_class;
+  logic [3:0]  next_source;
+  logic [15:0] next_detail;
+  logic        capture_valid;
+  logic        field_enable;
+  logic        field_clk;
+  logic [2:0]  capture_class;
+  logic [3:0]  capture_source;
+  logic [15:0] capture_detail;
+
+  // PRIORITY
+  // Token before response before mask, lowest source first
+  assign any_error = |token_flags | |response_error | mask_error_valid;
+
+  always_comb begin
+    next_class = CLASS_MASK;
+    next_source = {2'd0, mask_error_channel};
+    next_detail = {5'd0, mask_error_queue, mask_error_mask};
+    for (int c = 3; c >= 0; c--) begin
+      if (response_error[c]) begin
+        next_class = CLASS_RESPONSE;
+        next_source = 4'(c);
+        next_detail = {(response_tag[c] >> 7) == 10'd0, 5'd0, response_tag[c]};
+      end
+    end
+    for (int k = 5; k >= 0; k--) begin
+      if (token_flags[k]) begin
+        next_class = CLASS_TOKEN;
+        next_source = 4'(k);
+        next_detail = {8'd0, token_id};
+      end
+    end
+  end
+
+  // VALID
+  // Ungated, so that a clear or a reset always reaches it.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      capture_valid <= 1'b0;
+    end
+    else begin
+      capture_valid <= (capture_valid & ~capture_clear) | any_error;
+    end
+  end
+
+  // FIELDS
+  assign field_enable = reset | (any_error & (~capture_valid | capture_clear));
+
+  mou_clock_gate u_gate (
+    .clk       (clk),
+    .enable    (field_enable),
+    .scan_en   (scan_en),
+    .gated_clk (field_clk)
+  );
+
+  always_ff @(posedge field_clk) begin
+    if (reset) begin
+      capture_class <= 3'd0;
+      capture_source <= 4'd0;
+      capture_detail <= 16'd0;
+    end
+    else begin
+      capture_class <= next_class;
+      capture_source <= next_source;
+      capture_detail <= next_detail;
+    end
+  end
+
+  assign capture_word = {capture_valid, capture_class, capture_source, 8'd0, capture_detail};
+
+endmodule
diff -ruN a/rtl/mou_issue.sv b/rtl/mou_issue.sv
--- a/rtl/mou_issue.sv
+++ b/rtl/mou_issue.sv
@@ -77,7 +77,13 @@
   output logic             channel_buffers_empty,
   output logic [2:0]       issued_count,
   output logic [2:0]       loads_issued_count,
-  output logic [2:0]       mask_error_count
+  output logic [2:0]       mask_error_count,
+
+  // MASK ERROR IDENTITY
+  output logic             mask_error_valid,
+  output logic [1:0]       mask_error_channel,
+  output logic [2:0]       mask_error_queue,
+  output logic [7:0]       mask_error_mask
 );
 
   typedef struct packed {
@@ -159,6 +165,7 @@
   logic [3:0][1:0]       credit;
 
   operation_t [7:0]      launch;
+  logic [7:0][7:0]       requested_mask;       // launch mask before the illegal-mask swap
   logic [3:0][7:0]       granted;
   logic [3:0][6:0]       granted_slot;
   request_t [3:0]        arriving_request;
@@ -170,6 +177,10 @@
   logic [3:0]            accepted;
   logic [3:0]            accepted_load;
   logic [3:0]            accepted_mask_error;
+  logic [3:0]            arriving_mask_error;
+  logic [3:0][2:0]       arriving_queue;
+  logic [3:0][7:0]       arriving_mask;
+  logic [1:0]            first_mask_channel;
 
   assign consume_port = grant_port & head_wait_en;
   assign head_open = grant_port | ~head_valid;
@@ -390,6 +401,7 @@
     logic       launch_clk;
     logic       load_error;
     operation_t value;
+    logic [7:0] launch_mask;
 
     assign load_error = ~head_store[p] & mask_illegal[p];
 
@@ -408,9 +420,11 @@
       value.mask_error <= load_error;
       value.rel_en <= head_rel_en[p];
       value.rel_token <= head_rel_token[p];
+      launch_mask <= head_mask[p];
     end
 
     assign launch[p] = value;
+    assign requested_mask[p] = launch_mask;
   end
 
   always_ff @(posedge clk) begin
@@ -472,6 +486,20 @@
     assign arriving_request[c].operation.rel_token = selected.rel_token;
     assign arriving_request[c].slot = selected.store ? 7'd0 : granted_slot[c];
 
+    // Mask error at arrival
+    assign arriving_mask_error[c] = arriving[c] & selected.mask_error;
+
+    always_comb begin
+      arriving_queue[c] = '0;
+      arriving_mask[c] = '0;
+      for (int p = 0; p < 8; p++) begin
+        if (granted[c][p]) begin
+          arriving_queue[c] = arriving_queue[c] | 3'(p);
+          arriving_mask[c] = arriving_mask[c] | requested_mask[p];
+        end
+      end
+    end
+
     // Buffer, a front register and two entries behind it
     // The ready input only reaches clock-gate enables and control flops. Every data mux
     // select comes from registers, so the late ready does not fan out to the data bits.
@@ -559,6 +587,38 @@
 
   assign channel_buffers_empty = credit == {4{2'd3}};
 
+  // MASK ERROR STAGE
+  // The lowest channel whose arriving load has an illegal mask, for the error capture register.
+  always_comb begin
+    first_mask_channel = 2'd0;
+    for (int c = 3; c >= 0; c--) begin
+      if (arriving_mask_error[c]) begin
+        first_mask_channel = 2'(c);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      mask_error_valid <= 1'b0;
+      mask_error_channel <= 2'd0;
+      mask_error_queue <= 3'd0;
+      mask_error_mask <= 8'd0;
+    end
+    else if (|arriving_mask_error) begin
+      mask_error_valid <= 1'b1;
+      mask_error_channel <= first_mask_channel;
+      mask_error_queue <= arriving_queue[first_mask_channel];
+      mask_error_mask <= arriving_mask[first_mask_channel];
+    end
+    else begin
+      mask_error_valid <= 1'b0;
+      mask_error_channel <= 2'd0;
+      mask_error_queue <= 3'd0;
+      mask_error_mask <= 8'd0;
+    end
+  end
+
   // CHANNEL PORTS
   assign ch0_req_valid = channel_valid[0];
   assign ch0_req_store = channel_head[0].operation.store;
diff -ruN a/rtl/mou_response.sv b/rtl/mou_response.sv
--- a/rtl/mou_response.sv
+++ b/rtl/mou_response.sv
@@ -35,7 +35,8 @@
   output logic [2:0]      result_queue,
   output logic [6:0]      result_slot,
   output logic [63:0]     result_data,
-  output logic            response_error
+  output logic            response_error,
+  output logic [9:0]      error_tag
 );
 
   logic        ready_reg;
@@ -48,6 +49,7 @@
   logic [63:0] input_data_reg;
   logic        align_clk;
   logic        align_valid_reg;
+  logic [9:0]  align_tag_reg;
   logic [63:0] align_data_reg;
   logic [2:0]  entry_queue;
   logic [6:0]  entry_slot;
@@ -65,6 +67,7 @@
   logic [6:0]  result_slot_reg;
   logic [63:0] result_data_reg;
   logic        response_error_reg;
+  logic [9:0]  error_tag_reg;
 
   // INPUT REGISTER
   // The lane never holds. The pool's credit lowers ready early enough that
@@ -118,6 +121,7 @@
   );
 
   always_ff @(posedge align_clk) begin
+    align_tag_reg <= input_tag_reg;
     align_data_reg <= input_data_reg;
   end
 
@@ -153,9 +157,11 @@
     if (reset) begin
       result_valid_reg <= 1'b0;
       response_error_reg <= 1'b0;
+      error_tag_reg <= 10'd0;
     end else begin
       result_valid_reg <= keep;
       response_error_reg <= align_valid_reg & ~lookup_hit;
+      error_tag_reg <= (align_valid_reg & ~lookup_hit) ? align_tag_reg : 10'd0;
     end
   end
 
@@ -188,5 +194,6 @@
   assign result_slot = result_slot_reg;
   assign result_data = result_data_reg;
   assign response_error = response_error_reg;
+  assign error_tag = error_tag_reg;
 
 endmodule
diff -ruN a/rtl/mou_scoreboard.sv b/rtl/mou_scoreboard.sv
--- a/rtl/mou_scoreboard.sv
+++ b/rtl/mou_scoreboard.sv
@@ -21,7 +21,11 @@
   output logic [1:0]      message_valid,       // token messages applied at the next edge
   output logic [1:0][7:0] message_id,
   output logic [1:0]      token_message_count,
-  output logic [2:0]      token_error_count
+  output logic [2:0]      token_error_count,
+
+  // ERROR IDENTITY
+  output logic [5:0]      error_flags,         // failing sources of the last cycle
+  output logic [7:0]      error_id             // token of the lowest failing source
 );
 
   logic [5:0]      set_valid;
@@ -29,7 +33,7 @@
   logic [255:0]    set_bits;
   logic [255:0]    consume_bits;
   logic [5:0]      set_error;
-  logic [5:0]      error_flags;
+  logic [7:0]      first_error_id;
 
   function automatic logic [255:0] decode(input logic valid, input logic [7:0] id);
     logic [15:0] low;
@@ -120,12 +124,23 @@
     end
   end
 
+  always_comb begin
+    first_error_id = 8'd0;
+    for (int k = 5; k >= 0; k--) begin
+      if (set_error[k]) begin
+        first_error_id = set_id[k];
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       error_flags <= 6'b0;
+      error_id <= 8'd0;
     end
     else begin
       error_flags <= set_error;
+      error_id <= first_error_id;
     end
   end
 
