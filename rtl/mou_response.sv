// Response lane of one cache-bank channel, from the channel port to the aligned result.
module mou_response (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // Channel response port
  input  logic            ch_rsp_valid,
  output logic            ch_rsp_ready,
  input  logic [9:0]      ch_rsp_tag,
  input  logic [63:0]     ch_rsp_data,

  // Credit from the write pool
  input  logic            accept_enable,
  input  logic            head_accept,  // credit for an offered head

  // Completion read at the offered tag, and lookup
  output logic            offer_valid,
  output logic [6:0]      offer_slot,
  input  logic [14:0]     offer_entry,
  output logic            lookup_valid,
  output logic [9:0]      lookup_tag,
  input  logic            lookup_hit,
  input  logic [14:0]     lookup_entry,  // {queue, reorder slot, size, offset}

  // Drain heads of the reorder buffers
  input  logic [7:0][6:0] head_slot,
  input  logic [7:0]      head_moved,

  // Aligned result
  output logic            align_valid,
  output logic [2:0]      align_queue,
  output logic            result_valid,
  output logic            result_head,
  output logic [2:0]      result_queue,
  output logic [6:0]      result_slot,
  output logic [63:0]     result_data,
  output logic            response_error
);

  logic        ready_reg;
  logic        accept;
  logic        waiting_reg;
  logic        head_offered;
  logic        input_clk;
  logic        input_valid_reg;
  logic [9:0]  input_tag_reg;
  logic [63:0] input_data_reg;
  logic        align_clk;
  logic        align_valid_reg;
  logic [63:0] align_data_reg;
  logic [2:0]  entry_queue;
  logic [6:0]  entry_slot;
  logic [1:0]  entry_size;
  logic [2:0]  entry_offset;
  logic [63:0] shifted_data;
  logic [63:0] size_mask;
  logic [6:0]  queue_head;
  logic        keep;
  logic        result_clk;
  logic        result_valid_reg;
  logic        result_at_head_reg;
  logic        result_after_head_reg;
  logic [2:0]  result_queue_reg;
  logic [6:0]  result_slot_reg;
  logic [63:0] result_data_reg;
  logic        response_error_reg;

  // INPUT REGISTER
  // The lane never holds. The pool's credit lowers ready early enough that
  // every accepted response finds a write port or a pool entry.
  assign accept = ch_rsp_valid & ready_reg;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_reg <= 1'b0;
      input_valid_reg <= 1'b0;
      waiting_reg <= 1'b0;
    end else begin
      ready_reg <= accept_enable | (head_offered & head_accept);
      input_valid_reg <= accept;
      waiting_reg <= ch_rsp_valid & ~ready_reg & (ch_rsp_tag[9:7] == 3'b000);
    end
  end

  // OFFERED HEAD
  // A response left waiting at an edge has its entry read all the same. If
  // it holds its queue's head, the ready rises on the head's own credit,
  // because a head always wins its write port.
  assign head_offered = waiting_reg & (offer_entry[11:5] == head_slot[offer_entry[14:12]]);

  mou_clock_gate u_input_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_tag_reg <= ch_rsp_tag;
    input_data_reg <= ch_rsp_data;
  end

  // LOOKUP STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      align_valid_reg <= 1'b0;
    end else begin
      align_valid_reg <= input_valid_reg;
    end
  end

  mou_clock_gate u_align_gate (
    .clk(clk),
    .enable(input_valid_reg),
    .scan_en(scan_en),
    .gated_clk(align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_data_reg <= input_data_reg;
  end

  // ALIGNMENT
  assign entry_queue = lookup_entry[14:12];
  assign entry_slot = lookup_entry[11:5];
  assign entry_size = lookup_entry[4:3];
  assign entry_offset = lookup_entry[2:0];

  assign shifted_data = align_data_reg >> {entry_offset, 3'b000};

  always_comb begin
    case (entry_size)
      2'd0: size_mask = 64'h0000_0000_0000_00FF;
      2'd1: size_mask = 64'h0000_0000_0000_FFFF;
      2'd2: size_mask = 64'h0000_0000_FFFF_FFFF;
      default: size_mask = 64'hFFFF_FFFF_FFFF_FFFF;
    endcase
  end

  // HEAD FLAG
  // The result is compared with the head before the edge and with the slot
  // after it, and the registered drain advance of its queue selects one in
  // the next cycle, because the advance itself settles late.
  assign queue_head = head_slot[entry_queue];

  // RESULT REGISTER
  // A response with a nonzero tag[9:7] or a slot that is not outstanding is
  // dropped here and reported.
  assign keep = align_valid_reg & lookup_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid_reg <= 1'b0;
      response_error_reg <= 1'b0;
    end else begin
      result_valid_reg <= keep;
      response_error_reg <= align_valid_reg & ~lookup_hit;
    end
  end

  mou_clock_gate u_result_gate (
    .clk(clk),
    .enable(keep),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_at_head_reg <= entry_slot == queue_head;
    result_after_head_reg <= entry_slot == queue_head + 7'd1;
    result_queue_reg <= entry_queue;
    result_slot_reg <= entry_slot;
    result_data_reg <= shifted_data & size_mask;
  end

  // OUTPUTS
  assign ch_rsp_ready = ready_reg;
  assign offer_valid = ch_rsp_valid;
  assign offer_slot = ch_rsp_tag[6:0];
  assign lookup_valid = input_valid_reg;
  assign lookup_tag = input_tag_reg;
  assign align_valid = align_valid_reg;
  assign align_queue = entry_queue;
  assign result_valid = result_valid_reg;
  assign result_head = head_moved[result_queue_reg] ? result_after_head_reg : result_at_head_reg;
  assign result_queue = result_queue_reg;
  assign result_slot = result_slot_reg;
  assign result_data = result_data_reg;
  assign response_error = response_error_reg;

endmodule
