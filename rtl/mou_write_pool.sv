// Shared write pool and write-port arbitration of the eight reorder buffers.
module mou_write_pool #(
  parameter int ENTRIES = 20  // 16 entries give only 3.81 responses a cycle with random queues
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Lane stages ahead of the result register
  input  logic [3:0]       lookup_valid,
  input  logic [3:0]       align_valid,
  input  logic [3:0][2:0]  align_queue,
  output logic             accept_enable,

  // Results of the four lanes
  input  logic [3:0]       result_valid,
  input  logic [3:0]       result_head,
  input  logic [3:0][2:0]  result_queue,
  input  logic [3:0][6:0]  result_slot,
  input  logic [3:0][63:0] result_data,

  // Write ports of the reorder buffers
  input  logic [7:0][6:0]  head_slot,
  input  logic [7:0]       head_moved,
  output logic [7:0]       write_valid,
  output logic [7:0][6:0]  write_slot,
  output logic [7:0][63:0] write_data,

  // Events
  input  logic [7:0]       delivered,
  input  logic [3:0]       response_error,
  output logic [3:0]       response_count,
  output logic [2:0]       response_error_count
);

  localparam int COUNT_WIDTH = 7;  // signed credit arithmetic up to 63 entries

  // Thermometer code of a count from 0 to 3
  function automatic logic [3:0] thermometer(input logic [1:0] count);
    return 4'b0111 >> (2'd3 - count);
  endfunction

  // Sum of two thermometer codes, saturating at four
  function automatic logic [3:0] add_saturated(input logic [3:0] left, input logic [3:0] right);
    logic [4:0] left_full;
    logic [4:0] right_full;
    logic [3:0] sum;
    left_full = {left, 1'b1};
    right_full = {right, 1'b1};
    sum = '0;
    for (int total = 1; total <= 4; total++) begin
      for (int part = 0; part <= 4; part++) begin
        if (part <= total) begin
          sum[total - 1] = sum[total - 1] | (left_full[part] & right_full[total - part]);
        end
      end
    end
    return sum;
  endfunction

  // Lowest set bit, one-hot
  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below[0] = 1'b0;
    for (int entry = 1; entry < ENTRIES; entry++) begin
      below[entry] = below[entry - 1] | vector[entry - 1];
    end
    return vector & ~below;
  endfunction

  logic [ENTRIES-1:0]       entry_valid_reg;
  logic [ENTRIES-1:0]       entry_at_head_reg;
  logic [ENTRIES-1:0]       entry_after_head_reg;
  logic [ENTRIES-1:0][2:0]  entry_queue;
  logic [ENTRIES-1:0][6:0]  entry_slot;
  logic [ENTRIES-1:0][63:0] entry_data;
  logic [ENTRIES-1:0]       entry_head;
  logic [1:0][ENTRIES-1:0]  pick_reg;  // one-hot pick of each pool output
  logic [1:0]               pick_valid_reg;
  logic [1:0]               pick_head_reg;
  logic [1:0][2:0]          pick_queue_reg;
  logic                     ready_reg;  // copy of the lane ready registers
  logic [COUNT_WIDTH-1:0]   occupancy_reg;

  // HEAD FLAGS
  // Each entry keeps two comparisons with the head before the edge, and the
  // registered drain advance of its queue selects one in the next cycle, so
  // no late signal of the reorder buffers enters the pool.
  logic [7:0][6:0] head_following;
  logic [3:0]      lane_at_head;
  logic [3:0]      lane_after_head;

  always_comb begin
    for (int queue = 0; queue < 8; queue++) begin
      head_following[queue] = head_slot[queue] + 7'd1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_at_head[lane] = result_slot[lane] == head_slot[result_queue[lane]];
      lane_after_head[lane] = result_slot[lane] == head_following[result_queue[lane]];
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_head[entry] = head_moved[entry_queue[entry]] ? entry_after_head_reg[entry] : entry_at_head_reg[entry];
    end
  end

  // LANE TARGETS
  // The lowest valid lane is the lead lane and wins its queue even against a
  // head entry of the pool. So at least one result a cycle reaches a write
  // port, and a cycle of n results puts at most n-1 into the pool.
  logic [2:0] lead_queue;
  logic [7:0] head_blocked;
  logic [7:0] lane_target;
  logic [7:0] lane_head_target;
  logic [3:0] lower_same_queue;

  always_comb begin
    lead_queue = result_queue[3];
    for (int lane = 2; lane >= 0; lane--) begin
      if (result_valid[lane]) begin
        lead_queue = result_queue[lane];
      end
    end
    for (int queue = 0; queue < 8; queue++) begin
      head_blocked[queue] = |result_valid & (lead_queue == 3'(queue));
      lane_target[queue] = 1'b0;
      lane_head_target[queue] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (result_valid[lane] & (result_queue[lane] == 3'(queue))) begin
          lane_target[queue] = 1'b1;
          lane_head_target[queue] = lane_head_target[queue] | result_head[lane];
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      lower_same_queue[lane] = 1'b0;
      for (int lower = 0; lower < 4; lower++) begin
        if ((lower < lane) & result_valid[lane] & result_valid[lower] & (result_queue[lower] == result_queue[lane])) begin
          lower_same_queue[lane] = 1'b1;
        end
      end
    end
  end

  // POOL OUTPUTS
  // Output 0 serves queues 0 to 3 and output 1 queues 4 to 7, so the two
  // never meet on one write port. Each output is chosen a cycle ahead and
  // held as a one-hot pick, so the write ports see registers only. A picked
  // head takes its port from any lane but the lead lane. Any other pick
  // waits for a cycle in which no lane targets its queue.
  logic [1:0][6:0]    pool_slot;
  logic [1:0][63:0]   pool_data;
  logic [1:0]         quiet_take;
  logic [1:0]         pool_take;
  logic [7:0]         pool_write;
  logic [ENTRIES-1:0] entry_written;

  always_comb begin
    logic [ENTRIES-1:0] pick_row;
    pool_slot = '0;
    pool_data = '0;
    pool_write = '0;
    entry_written = '0;
    for (int half = 0; half < 2; half++) begin
      pick_row = pick_reg[half];
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (pick_row[entry]) begin
          pool_slot[half] = pool_slot[half] | entry_slot[entry];
          pool_data[half] = pool_data[half] | entry_data[entry];
        end
      end
      quiet_take[half] = pick_valid_reg[half] & ~lane_target[pick_queue_reg[half]];
      pool_take[half] = quiet_take[half] | (pick_valid_reg[half] & pick_head_reg[half] & ~head_blocked[pick_queue_reg[half]]);
      if (pool_take[half]) begin
        pool_write[pick_queue_reg[half]] = 1'b1;
        entry_written = entry_written | pick_row;
      end
    end
  end

  // LANE ARBITRATION
  // A lane holding its queue's head wins. Otherwise the lowest lane of the
  // queue wins. The lane data of each queue is selected from lane registers
  // alone, and the pool's claim on the queue comes last.
  logic [7:0][3:0]  lane_choice;
  logic [7:0][6:0]  lane_slot;
  logic [7:0][63:0] lane_data;
  logic [3:0]       result_lose;

  always_comb begin
    logic [3:0] choice_row;
    for (int queue = 0; queue < 8; queue++) begin
      lane_slot[queue] = '0;
      lane_data[queue] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        choice_row[lane] = result_valid[lane] & (result_queue[lane] == 3'(queue)) & (lane_head_target[queue] ? result_head[lane] : ~lower_same_queue[lane]);
        lane_slot[queue] = lane_slot[queue] | ({7{choice_row[lane]}} & result_slot[lane]);
        lane_data[queue] = lane_data[queue] | ({64{choice_row[lane]}} & result_data[lane]);
      end
      lane_choice[queue] = choice_row;
    end
    for (int lane = 0; lane < 4; lane++) begin
      result_lose[lane] = 1'b1;
      for (int queue = 0; queue < 8; queue++) begin
        choice_row = lane_choice[queue];
        if (~pool_write[queue] & choice_row[lane]) begin
          result_lose[lane] = 1'b0;
        end
      end
      result_lose[lane] = result_lose[lane] & result_valid[lane];
    end
  end

  // WRITE PORTS
  always_comb begin
    for (int queue = 0; queue < 8; queue++) begin
      write_valid[queue] = pool_write[queue] | lane_target[queue];
      write_slot[queue] = pool_write[queue] ? pool_slot[queue / 4] : lane_slot[queue];
      write_data[queue] = pool_write[queue] ? pool_data[queue / 4] : lane_data[queue];
    end
  end

  // NEXT PICKS
  // The lookup stage of the lanes shows the queues that the lanes target in
  // the next cycle. Heads that the next lead lane does not block go first,
  // then entries whose queue no lane will target, lowest queue first. The
  // queue is chosen first, so this late information enters only at eight
  // queue flags. Entries picked in this cycle are left out even if they
  // lose, so the written entries need not be known, and an entry loaded at
  // this edge can be picked one cycle later.
  logic [2:0]               next_lead_queue;
  logic [7:0]               next_blocked;
  logic [7:0]               next_target;
  logic [ENTRIES-1:0]       picked;
  logic [1:0][ENTRIES-1:0]  pick_next;
  logic [1:0]               pick_valid_next;
  logic [1:0]               pick_head_next;
  logic [1:0][2:0]          pick_queue_next;

  always_comb begin
    next_lead_queue = align_queue[3];
    for (int lane = 2; lane >= 0; lane--) begin
      if (align_valid[lane]) begin
        next_lead_queue = align_queue[lane];
      end
    end
    for (int queue = 0; queue < 8; queue++) begin
      next_blocked[queue] = |align_valid & (next_lead_queue == 3'(queue));
      next_target[queue] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        next_target[queue] = next_target[queue] | (align_valid[lane] & (align_queue[lane] == 3'(queue)));
      end
    end
  end

  assign picked = pick_reg[0] | pick_reg[1];

  always_comb begin
    logic [7:0][ENTRIES-1:0] head_entry;
    logic [7:0][ENTRIES-1:0] plain_entry;
    logic [ENTRIES-1:0]      head_row;
    logic [ENTRIES-1:0]      plain_row;
    logic [7:0]              head_any;
    logic [7:0]              plain_any;
    logic [1:0]              head_in_half;
    logic                    candidate;
    for (int queue = 0; queue < 8; queue++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        head_row[entry] = entry_valid_reg[entry] & ~picked[entry] & entry_head[entry] & (entry_queue[entry] == 3'(queue));
        plain_row[entry] = entry_valid_reg[entry] & ~picked[entry] & ~entry_head[entry] & (entry_queue[entry] == 3'(queue));
      end
      head_entry[queue] = head_row;
      plain_entry[queue] = lowest_one(plain_row);
      head_any[queue] = |head_row & ~next_blocked[queue];
      plain_any[queue] = |plain_row & ~next_target[queue];
    end
    pick_next = '0;
    pick_queue_next = '0;
    for (int half = 0; half < 2; half++) begin
      head_in_half[half] = |head_any[4 * half +: 4];
      pick_valid_next[half] = 1'b0;
      pick_head_next[half] = head_in_half[half];
      for (int index = 3; index >= 0; index--) begin
        candidate = head_in_half[half] ? head_any[4 * half + index] : plain_any[4 * half + index];
        if (candidate) begin
          pick_valid_next[half] = 1'b1;
          pick_queue_next[half] = 3'(4 * half + index);
          pick_next[half] = head_in_half[half] ? head_entry[4 * half + index] : plain_entry[4 * half + index];
        end
      end
    end
  end

  // An entry that becomes a head while it is picked is treated as a plain
  // entry for that cycle, which is safe and costs it at most one cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_reg <= '0;
      pick_valid_reg <= '0;
      pick_head_reg <= '0;
      pick_queue_reg <= '0;
    end else begin
      pick_reg <= pick_next;
      pick_valid_reg <= pick_valid_next;
      pick_head_reg <= pick_head_next;
      pick_queue_reg <= pick_queue_next;
    end
  end

  // ENTRY ALLOCATION
  // Every valid lane is given a free entry before arbitration, so the entry
  // data loads on early selects and only the valid bit waits for the result.
  // This costs one entry of credit. Lane n takes the free entry that has n
  // free entries below it, counted as a thermometer code saturating at four.
  logic [3:0][1:0]         lane_rank;
  logic [ENTRIES-1:0][3:0] entry_lane;
  logic [ENTRIES-1:0]      entry_load;
  logic [ENTRIES-1:0]      entry_lost;
  logic [ENTRIES-1:0]      entry_valid_next;
  logic [ENTRIES-1:0]      entry_at_head_next;
  logic [ENTRIES-1:0]      entry_after_head_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_rank[lane] = '0;
      for (int lower = 0; lower < 4; lower++) begin
        if (lower < lane) begin
          lane_rank[lane] = lane_rank[lane] + 2'(result_valid[lower]);
        end
      end
    end
  end

  always_comb begin
    logic [ENTRIES-1:0][3:0] free_below;
    logic [3:0]              lane_row;
    free_below[0] = 4'b0000;
    for (int entry = 1; entry < ENTRIES; entry++) begin
      free_below[entry] = {3'b000, ~entry_valid_reg[entry - 1]};
    end
    for (int level = 0; level < 6; level++) begin
      for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
        if (entry >= (1 << level)) begin
          free_below[entry] = add_saturated(free_below[entry], free_below[entry - (1 << level)]);
        end
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_row[lane] = ~entry_valid_reg[entry] & result_valid[lane] & (free_below[entry] == thermometer(lane_rank[lane]));
      end
      entry_lane[entry] = lane_row;
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_load[entry] = |entry_lane[entry];
      entry_lost[entry] = |(entry_lane[entry] & result_lose);
      entry_valid_next[entry] = entry_valid_reg[entry] ? ~entry_written[entry] : entry_lost[entry];
      if (entry_load[entry]) begin
        entry_at_head_next[entry] = |(entry_lane[entry] & lane_at_head);
        entry_after_head_next[entry] = |(entry_lane[entry] & lane_after_head);
      end else begin
        entry_at_head_next[entry] = entry_slot[entry] == head_slot[entry_queue[entry]];
        entry_after_head_next[entry] = entry_slot[entry] == head_following[entry_queue[entry]];
      end
    end
  end

  // POOL ENTRIES
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_reg <= '0;
      entry_at_head_reg <= '0;
      entry_after_head_reg <= '0;
    end else begin
      entry_valid_reg <= entry_valid_next;
      entry_at_head_reg <= entry_at_head_next;
      entry_after_head_reg <= entry_after_head_next;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic [3:0]  lane_row;
    logic [2:0]  load_queue;
    logic [6:0]  load_slot;
    logic [63:0] load_data;
    logic [2:0]  queue_reg;
    logic [6:0]  slot_reg;
    logic [63:0] data_reg;

    assign lane_row = entry_lane[entry];

    always_comb begin
      load_queue = '0;
      load_slot = '0;
      load_data = '0;
      for (int lane = 0; lane < 4; lane++) begin
        load_queue = load_queue | ({3{lane_row[lane]}} & result_queue[lane]);
        load_slot = load_slot | ({7{lane_row[lane]}} & result_slot[lane]);
        load_data = load_data | ({64{lane_row[lane]}} & result_data[lane]);
      end
    end

    mou_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_reg <= load_queue;
      slot_reg <= load_slot;
      data_reg <= load_data;
    end

    assign entry_queue[entry] = queue_reg;
    assign entry_slot[entry] = slot_reg;
    assign entry_data[entry] = data_reg;
  end

  // RESPONSE CREDIT
  // Lanes never hold, so ready is raised only while the pool can take the
  // worst case of every response already accepted or accepted next. A lane
  // stage of n responses can leave n-1 in the pool, the responses arriving
  // at this edge up to three, and the stage after them needs four free
  // entries for its allocation. Entries that leave at this edge count as free.
  logic [COUNT_WIDTH-1:0] align_count;
  logic [COUNT_WIDTH-1:0] lookup_count;
  logic [COUNT_WIDTH-1:0] reserve;
  logic [COUNT_WIDTH-1:0] base;
  logic [5:0]             base_covers;
  logic [2:0]             collisions;
  logic [2:0]             need_index;
  logic [COUNT_WIDTH-1:0] growth;

  always_comb begin
    align_count = '0;
    lookup_count = '0;
    for (int lane = 0; lane < 4; lane++) begin
      align_count = align_count + COUNT_WIDTH'(align_valid[lane]);
      lookup_count = lookup_count + COUNT_WIDTH'(lookup_valid[lane]);
    end
  end

  assign reserve = align_count - COUNT_WIDTH'(|align_valid) + lookup_count - COUNT_WIDTH'(|lookup_valid) + (ready_reg ? COUNT_WIDTH'(3) : COUNT_WIDTH'(0)) + COUNT_WIDTH'(4);
  assign base = COUNT_WIDTH'(ENTRIES) - occupancy_reg - reserve;

  // The pool grows at this edge by the lanes that share a queue with a lower
  // lane, less the pool outputs whose queue no lane targets. That is -2 to 3
  // entries, so the register-only base is compared with each value first.
  always_comb begin
    logic [COUNT_WIDTH-1:0] margin;
    for (int value = 0; value < 6; value++) begin
      margin = base + COUNT_WIDTH'(2) - COUNT_WIDTH'(value);
      base_covers[value] = ~margin[COUNT_WIDTH-1];
    end
    collisions = 3'(lower_same_queue[1]) + 3'(lower_same_queue[2]) + 3'(lower_same_queue[3]);
    need_index = collisions + 3'd2 - 3'(quiet_take[0]) - 3'(quiet_take[1]);
  end

  assign accept_enable = base_covers[need_index];
  assign growth = COUNT_WIDTH'(need_index) - COUNT_WIDTH'(2);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_reg <= 1'b0;
      occupancy_reg <= '0;
    end else begin
      ready_reg <= accept_enable;
      occupancy_reg <= occupancy_reg + growth;
    end
  end

  // EVENTS
  // Deliveries depend on rspN_ready, so they are registered before the count
  // to keep that input one gate from a register.
  logic [7:0] delivered_reg;
  logic [3:0] response_count_reg;
  logic [2:0] response_error_count_reg;

  always_ff @(posedge clk) begin
    if (reset) begin
      delivered_reg <= '0;
      response_count_reg <= '0;
      response_error_count_reg <= '0;
    end else begin
      delivered_reg <= delivered;
      response_count_reg <= 4'(delivered_reg[0]) + 4'(delivered_reg[1]) + 4'(delivered_reg[2]) + 4'(delivered_reg[3]) + 4'(delivered_reg[4]) + 4'(delivered_reg[5]) + 4'(delivered_reg[6]) + 4'(delivered_reg[7]);
      response_error_count_reg <= 3'(response_error[0]) + 3'(response_error[1]) + 3'(response_error[2]) + 3'(response_error[3]);
    end
  end

  assign response_count = response_count_reg;
  assign response_error_count = response_error_count_reg;

endmodule
