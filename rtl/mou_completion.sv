// Completion banks that record where the response of each outstanding load goes.
module mou_completion (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Allocation at issue
  input  logic [3:0]       alloc_valid,
  input  logic [3:0][6:0]  alloc_slot,
  input  logic [3:0][14:0] alloc_entry,  // {queue, reorder slot, size, offset}
  output logic [3:0]       free_valid,
  output logic [3:0][6:0]  free_slot,

  // Read of the entry offered on each channel
  input  logic [3:0]       offer_valid,
  input  logic [3:0][6:0]  offer_slot,
  output logic [3:0][14:0] offer_entry,

  // Lookup from the response lanes
  input  logic [3:0]       lookup_valid,
  input  logic [3:0][9:0]  lookup_tag,
  output logic [3:0]       lookup_hit,
  output logic [3:0][14:0] lookup_entry,

  output logic             banks_empty
);

  // Lowest set bit of a 128-bit vector as {found, index}, by a tree of 2:1 selects
  function automatic logic [7:0] lowest_set(input logic [127:0] vector);
    logic [127:0]      found;
    logic [127:0][6:0] index;
    found = vector;
    index = '0;
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        index[node] = found[2 * node] ? index[2 * node] : (index[2 * node + 1] | (7'd1 << level));
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  logic [3:0] bank_idle;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [127:0] outstanding_reg;
    logic [127:0] allocated;
    logic [127:0] released;
    logic [127:0] offered;
    logic [7:0]   next_free;
    logic         hit;
    logic         hit_reg;
    logic         free_clk;
    logic         free_valid_reg;
    logic [6:0]   free_slot_reg;
    logic         entry_clk;
    logic [14:0]  entry_reg;
    logic         write_clk;
    logic         write_enable_reg;
    logic [6:0]   write_slot_reg;
    logic [14:0]  write_entry_reg;
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0]  read_data;  // entry in bits 14:0
    // verilator lint_on UNUSEDSIGNAL

    // LOOKUP
    assign hit = lookup_valid[bank] & (lookup_tag[bank][9:7] == 3'b000) & outstanding_reg[lookup_tag[bank][6:0]];

    always_ff @(posedge clk) begin
      if (reset) begin
        hit_reg <= 1'b0;
      end else begin
        hit_reg <= hit;
      end
    end

    // ENTRY WRITE
    // The grant arrives late, so it only loads this stage. The entry is
    // written and its slot marked outstanding one edge later, which also
    // keeps the macro's setup time out of the select path. The response
    // comes at least three edges later, because the request leaves the
    // channel buffer after that edge.
    always_ff @(posedge clk) begin
      if (reset) begin
        write_enable_reg <= 1'b0;
      end else begin
        write_enable_reg <= alloc_valid[bank];
      end
    end

    mou_clock_gate u_write_gate (
      .clk(clk),
      .enable(alloc_valid[bank]),
      .scan_en(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_slot_reg <= alloc_slot[bank];
      write_entry_reg <= alloc_entry[bank];
    end

    // The bank is read at the tag on offer, whether or not the lane takes it,
    // so the lane can tell an offered head before its ready rises. The entry
    // of a response taken at that edge is held for the alignment stage.
    mou_sram_2p u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(offer_valid[bank]),
      .read_address(offer_slot[bank]),
      .read_data(read_data),
      .write_enable(write_enable_reg),
      .write_address(write_slot_reg),
      .write_data({49'b0, write_entry_reg}),
      .write_mask({49'b0, {15{1'b1}}})
    );

    mou_clock_gate u_entry_gate (
      .clk(clk),
      .enable(lookup_valid[bank]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_reg <= read_data[14:0];
    end

    // OUTSTANDING SLOTS
    always_comb begin
      for (int slot = 0; slot < 128; slot++) begin
        allocated[slot] = write_enable_reg & (write_slot_reg == 7'(slot));
        released[slot] = hit & (lookup_tag[bank][6:0] == 7'(slot));
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        outstanding_reg <= '0;
      end else begin
        outstanding_reg <= (outstanding_reg | allocated) & ~released;
      end
    end

    // FREE SLOT PREFETCH
    // The slot on offer and the slot still in the write stage are left out
    // of the search, so the successor is ready at the edge that takes the
    // offer. A slot released at the same edge is seen one cycle later.
    always_comb begin
      for (int slot = 0; slot < 128; slot++) begin
        offered[slot] = free_valid_reg & (free_slot_reg == 7'(slot));
      end
    end

    assign next_free = lowest_set(~outstanding_reg & ~allocated & ~offered);

    mou_clock_gate u_free_gate (
      .clk(clk),
      .enable(alloc_valid[bank] | ~free_valid_reg | reset),
      .scan_en(scan_en),
      .gated_clk(free_clk)
    );

    always_ff @(posedge free_clk) begin
      if (reset) begin
        free_valid_reg <= 1'b0;
        free_slot_reg <= '0;
      end else begin
        free_valid_reg <= next_free[7];
        free_slot_reg <= next_free[6:0];
      end
    end

    // OUTPUTS
    assign free_valid[bank] = free_valid_reg;
    assign free_slot[bank] = free_slot_reg;
    assign lookup_hit[bank] = hit_reg;
    assign offer_entry[bank] = read_data[14:0];
    assign lookup_entry[bank] = entry_reg;
    assign bank_idle[bank] = ~|outstanding_reg & ~write_enable_reg;
  end

  assign banks_empty = &bank_idle;

endmodule
