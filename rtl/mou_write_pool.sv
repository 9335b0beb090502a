// Write pool and write-port arbitration of the eight reorder buffers, with a share of the pool for each response lane.
module mou_write_pool #(
  parameter int SHARE = 8  // entries of each lane, up to 15, one of them kept for an offered head
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Lane stages ahead of the result register
  input  logic [3:0]       offer_valid,
  input  logic [3:0]       lookup_valid,
  input  logic [3:0]       align_valid,
  input  logic [3:0]       align_hit,
  input  logic [3:0][2:0]  align_queue,
  input  logic [3:0]       lane_ready,
  output logic [3:0]       accept_enable,
  output logic [3:0]       head_accept_enable,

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

  // Lowest set bit of a share, one-hot
  function automatic logic [SHARE-1:0] lowest_entry(input logic [SHARE-1:0] vector);
    logic [SHARE-1:0] below;
    below[0] = 1'b0;
    for (int entry = 1; entry < SHARE; entry++) begin
      below[entry] = below[entry - 1] | vector[entry - 1];
    end
    return vector & ~below;
  endfunction

  // Lowest set bit of eight queue flags, one-hot
  function automatic logic [7:0] lowest_queue(input logic [7:0] vector);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int queue = 1; queue < 8; queue++) begin
      below[queue] = below[queue - 1] | vector[queue - 1];
    end
    return vector & ~below;
  endfunction

  logic [3:0][6:0]  share_slot;        // entry each share offers
  logic [3:0][63:0] share_data;
  logic [3:0]       head_pick_valid;   // share picks its head entry
  logic [3:0][2:0]  head_pick_queue;
  logic [3:0][7:0]  plain_held;        // share holds a plain entry of the queue
  logic [3:0][7:0]  plain_right;       // share may pick a plain entry of the queue
  logic [3:0][7:0]  pick_queue_next;   // one-hot queue of each share's next pick
  logic [3:0][7:0]  pick_queue_reg;
  logic [7:0][3:0]  claim_next;        // [queue][lane]
  logic [7:0][3:0]  claim;             // share that offers an entry of the queue
  logic [7:0]       pool_wins;         // the offered entry gets the port
  logic [3:0]       share_offered;     // channel of the lane had a response on offer
  logic [7:0]       write_valid_reg;

  for (genvar queue = 0; queue < 8; queue++) begin : g_claim
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign claim_next[queue][lane] = pick_queue_next[lane][queue];
      assign claim[queue][lane] = pick_queue_reg[lane][queue];
    end
  end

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
  end

  // LANE ARBITRATION
  // A result that holds its queue's head wins, then an entry offered by the
  // pool, then the lowest lane of the queue. An offered head never meets a
  // lane head, so only an offered plain entry can lose.
  logic [7:0]       lane_head_target;
  logic [3:0]       lower_same_queue;
  logic [7:0][3:0]  lane_choice;
  logic [7:0][6:0]  lane_slot;
  logic [7:0][63:0] lane_data;
  logic [3:0]       result_lose;

  always_comb begin
    for (int queue = 0; queue < 8; queue++) begin
      lane_head_target[queue] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (result_valid[lane] & (result_queue[lane] == 3'(queue))) begin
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
      pool_wins[queue] = |claim[queue] & ~lane_head_target[queue];
    end
    for (int lane = 0; lane < 4; lane++) begin
      result_lose[lane] = 1'b1;
      for (int queue = 0; queue < 8; queue++) begin
        choice_row = lane_choice[queue];
        if (~pool_wins[queue] & choice_row[lane]) begin
          result_lose[lane] = 1'b0;
        end
      end
      result_lose[lane] = result_lose[lane] & result_valid[lane];
    end
  end

  // WRITE PORTS
  // Write valid is a register, because it also enables the clock gate of the
  // macro's write port.
  always_comb begin
    logic [3:0]  claim_row;
    logic [6:0]  pool_slot;
    logic [63:0] pool_data;
    for (int queue = 0; queue < 8; queue++) begin
      claim_row = claim[queue];
      pool_slot = '0;
      pool_data = '0;
      for (int lane = 0; lane < 4; lane++) begin
        pool_slot = pool_slot | ({7{claim_row[lane]}} & share_slot[lane]);
        pool_data = pool_data | ({64{claim_row[lane]}} & share_data[lane]);
      end
      write_valid[queue] = write_valid_reg[queue];
      write_slot[queue] = pool_wins[queue] ? pool_slot : lane_slot[queue];
      write_data[queue] = pool_wins[queue] ? pool_data : lane_data[queue];
    end
  end

  // NEXT PICKS
  // Picks are made a cycle ahead from the pool's own registers. A share picks
  // its head entry first. Otherwise it picks an entry of a queue that no
  // other share takes, with the shares in turn. An offered entry beats every
  // lane that does not hold the head, so no lane can hold a share's entries
  // back. The alignment stage of the lanes gives the queues that the lanes
  // target in the next cycle, which makes the write valid a register.
  logic [1:0]      turn_reg;           // share that comes first in this cycle
  logic [7:0]      next_target;
  logic [7:0]      head_queue_taken;
  logic [3:0][7:0] plain_open;

  always_comb begin
    for (int queue = 0; queue < 8; queue++) begin
      next_target[queue] = 1'b0;
      head_queue_taken[queue] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        next_target[queue] = next_target[queue] | (align_valid[lane] & align_hit[lane] & (align_queue[lane] == 3'(queue)));
        head_queue_taken[queue] = head_queue_taken[queue] | (head_pick_valid[lane] & (head_pick_queue[lane] == 3'(queue)));
      end
    end
  end

  // Shares whose channel had a response on offer at the last edge go ahead of
  // the turn. That response may be a head waiting for the lane's ready, while
  // the entries of a share with an idle channel hold no response back.
  always_comb begin
    logic [7:0] earlier_open;
    logic       earlier_turn;
    for (int lane = 0; lane < 4; lane++) begin
      plain_open[lane] = plain_held[lane] & ~{8{head_pick_valid[lane]}} & ~head_queue_taken;
    end
    for (int lane = 0; lane < 4; lane++) begin
      earlier_open = '0;
      for (int other = 0; other < 4; other++) begin
        earlier_turn = 2'(other - 32'(turn_reg)) < 2'(lane - 32'(turn_reg));
        if ((share_offered[other] & ~share_offered[lane]) | ((share_offered[other] == share_offered[lane]) & earlier_turn)) begin
          earlier_open = earlier_open | plain_open[other];
        end
      end
      plain_right[lane] = plain_open[lane] & ~earlier_open;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      turn_reg <= '0;
      pick_queue_reg <= '0;
      write_valid_reg <= '0;
    end else begin
      turn_reg <= turn_reg + 2'd1;
      pick_queue_reg <= pick_queue_next;
      for (int queue = 0; queue < 8; queue++) begin
        write_valid_reg[queue] <= next_target[queue] | |claim_next[queue];
      end
    end
  end

  // SHARES
  for (genvar lane = 0; lane < 4; lane++) begin : g_share
    logic [SHARE-1:0]       valid_reg;
    logic [SHARE-1:0]       at_head_reg;
    logic [SHARE-1:0]       after_head_reg;
    logic [SHARE-1:0][2:0]  entry_queue;
    logic [SHARE-1:0][6:0]  entry_slot;
    logic [SHARE-1:0][63:0] entry_data;
    logic [SHARE-1:0]       entry_head;
    logic [SHARE-1:0]       pick_reg;       // one-hot entry offered in this cycle
    logic                   pick_sure_reg;  // the offered entry leaves for certain
    logic                   left;
    logic [SHARE-1:0]       open;
    logic [SHARE-1:0]       head_pick;
    logic [7:0][SHARE-1:0]  plain_entry;
    logic [SHARE-1:0]       pick_next;
    logic [SHARE-1:0]       free;
    logic [SHARE-1:0]       alloc;
    logic [SHARE-1:0]       load;
    logic [SHARE-1:0]       valid_next;
    logic [SHARE-1:0]       at_head_next;
    logic [SHARE-1:0]       after_head_next;
    logic [6:0]             offer_slot;
    logic [63:0]            offer_data;
    logic [2:0]             head_queue;
    logic [7:0]             held;
    logic [7:0]             pick_queue;
    logic                   offered_reg;
    logic                   contested;
    logic [3:0]             free_count;
    logic [3:0]             demand;

    always_comb begin
      for (int entry = 0; entry < SHARE; entry++) begin
        entry_head[entry] = head_moved[entry_queue[entry]] ? after_head_reg[entry] : at_head_reg[entry];
      end
    end

    // Offered entry
    always_comb begin
      offer_slot = '0;
      offer_data = '0;
      for (int entry = 0; entry < SHARE; entry++) begin
        offer_slot = offer_slot | ({7{pick_reg[entry]}} & entry_slot[entry]);
        offer_data = offer_data | ({64{pick_reg[entry]}} & entry_data[entry]);
      end
    end

    assign share_slot[lane] = offer_slot;
    assign share_data[lane] = offer_data;

    // Next pick
    // The entry offered in this cycle is left out even if it loses.
    always_comb begin
      logic [SHARE-1:0] plain_row;
      open = valid_reg & ~pick_reg;
      head_pick = lowest_entry(open & entry_head);
      head_queue = '0;
      for (int entry = 0; entry < SHARE; entry++) begin
        head_queue = head_queue | ({3{head_pick[entry]}} & entry_queue[entry]);
      end
      for (int queue = 0; queue < 8; queue++) begin
        for (int entry = 0; entry < SHARE; entry++) begin
          plain_row[entry] = open[entry] & ~entry_head[entry] & (entry_queue[entry] == 3'(queue));
        end
        plain_entry[queue] = lowest_entry(plain_row);
        held[queue] = |plain_row;
      end
    end

    assign head_pick_valid[lane] = |head_pick;
    assign head_pick_queue[lane] = head_queue;
    assign plain_held[lane] = held;

    always_comb begin
      pick_queue = |head_pick ? 8'(8'd1 << head_queue) : lowest_queue(plain_right[lane]);
      pick_next = head_pick;
      for (int queue = 0; queue < 8; queue++) begin
        if (~|head_pick & pick_queue[queue]) begin
          pick_next = plain_entry[queue];
        end
      end
    end

    assign pick_queue_next[lane] = pick_queue;

    // Allocation
    // Every valid result loads the lowest free entry before arbitration, so
    // the entry data needs no select and only the valid bit waits for the
    // result. The offered entry counts as free when it leaves for certain,
    // which is when it is a head or no lane targets its queue.
    assign left = |(pick_queue_reg[lane] & pool_wins);
    assign free = ~valid_reg | (pick_reg & {SHARE{pick_sure_reg}});
    assign alloc = lowest_entry(free);
    assign load = {SHARE{result_valid[lane]}} & alloc;

    always_comb begin
      for (int entry = 0; entry < SHARE; entry++) begin
        if (load[entry]) begin
          valid_next[entry] = result_lose[lane];
          at_head_next[entry] = lane_at_head[lane];
          after_head_next[entry] = lane_after_head[lane];
        end else begin
          valid_next[entry] = valid_reg[entry] & ~(pick_reg[entry] & left);
          at_head_next[entry] = entry_slot[entry] == head_slot[entry_queue[entry]];
          after_head_next[entry] = entry_slot[entry] == head_following[entry_queue[entry]];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_reg <= '0;
        at_head_reg <= '0;
        after_head_reg <= '0;
        pick_reg <= '0;
        pick_sure_reg <= 1'b0;
      end else begin
        valid_reg <= valid_next;
        at_head_reg <= at_head_next;
        after_head_reg <= after_head_next;
        pick_reg <= pick_next;
        pick_sure_reg <= |head_pick | ~|(pick_queue & next_target);
      end
    end

    for (genvar entry = 0; entry < SHARE; entry++) begin : g_entry
      logic        entry_clk;
      logic [2:0]  queue_reg;
      logic [6:0]  slot_reg;
      logic [63:0] data_reg;

      mou_clock_gate u_entry_gate (
        .clk(clk),
        .enable(load[entry]),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        queue_reg <= result_queue[lane];
        slot_reg <= result_slot[lane];
        data_reg <= result_data[lane];
      end

      assign entry_queue[entry] = queue_reg;
      assign entry_slot[entry] = slot_reg;
      assign entry_data[entry] = data_reg;
    end

    // Response credit
    // The ready of a lane looks at its own share alone. It is raised only
    // while the free entries cover every response of the lane that may still
    // lose its port: the result in arbitration unless it holds its head, the
    // lookup and alignment stages, the response that may be accepted at this
    // edge and the one that the raised ready admits. One entry more is kept
    // back, so a lane held by this rule can always admit an offered head,
    // and the entry still covers a source that swaps its offer.
    always_comb begin
      free_count = '0;
      for (int entry = 0; entry < SHARE; entry++) begin
        free_count = free_count + 4'(free[entry]);
      end
    end

    assign contested = result_valid[lane] & ~result_head[lane];
    assign demand = 4'd1 + 4'(contested) + 4'(align_valid[lane]) + 4'(lookup_valid[lane]) + 4'(lane_ready[lane]);
    assign accept_enable[lane] = free_count > demand;
    assign head_accept_enable[lane] = free_count >= demand;

    always_ff @(posedge clk) begin
      if (reset) begin
        offered_reg <= 1'b0;
      end else begin
        offered_reg <= offer_valid[lane];
      end
    end

    assign share_offered[lane] = offered_reg;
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
