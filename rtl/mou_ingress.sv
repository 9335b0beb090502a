// Ingress queue of one request port, kept in arrival order behind a registered head entry.
module mou_ingress #(
  parameter int DEPTH = 4                     // operations held, head included, 2 to 6
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        accept_enable,
  input  logic [5:0]  interleave,

  // REQUEST PORT
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_store,
  input  logic [39:0] req_addr,
  input  logic [63:0] req_data,
  input  logic [7:0]  req_mask,
  input  logic        req_wait_en,
  input  logic [7:0]  req_wait_token,
  input  logic        req_rel_en,
  input  logic [7:0]  req_rel_token,

  // HEAD
  input  logic        pop,
  output logic        head_valid,
  output logic        head_store,
  output logic [39:0] head_addr,
  output logic [63:0] head_data,
  output logic [7:0]  head_mask,
  output logic        head_wait_en,
  output logic [7:0]  head_wait_token,
  output logic        head_rel_en,
  output logic [7:0]  head_rel_token,
  output logic [1:0]  head_channel,
  output logic [7:0]  next_wait_token,
  output logic        empty
);

  localparam int ENTRIES = DEPTH - 1;         // storage behind the head register

  typedef struct packed {
    logic        store;
    logic [39:0] addr;
    logic [63:0] data;
    logic [7:0]  mask;
    logic        wait_en;
    logic [7:0]  wait_token;
    logic        rel_en;
    logic [7:0]  rel_token;
  } operation_t;

  operation_t                    request;
  operation_t [ENTRIES-1:0]      entry;
  operation_t                    stored_head;
  logic [2:0]                    read_pointer;
  logic [2:0]                    write_pointer;
  logic [2:0]                    stored;
  logic [3:0]                    occupancy;
  logic                          push;
  logic                          take;
  logic                          head_open;
  logic                          refill;
  logic                          head_clk;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'(ENTRIES - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // QUEUE CONTROL
  // Every operation passes through the storage before it reaches the head, never straight
  // from the port. The head register then loads from registers only, which leaves time to
  // register its channel, and the issue unit reads the token bit of the next operation a
  // cycle before it becomes the head.
  assign request = {req_store, req_addr, req_data, req_mask, req_wait_en, req_wait_token, req_rel_en, req_rel_token};
  assign push = req_valid & req_ready;
  assign take = pop & head_valid;
  assign head_open = take | ~head_valid;
  assign refill = head_open & (stored != 3'd0);
  assign occupancy = 4'(head_valid) + 4'(stored) + 4'(push);
  assign empty = ~head_valid & (stored == 3'd0);
  assign next_wait_token = stored_head.wait_token;

  // Ready is registered, so it is computed for the state after the edge.
  // A pop at this edge frees a place, a push at this edge takes one.
  always_ff @(posedge clk) begin
    if (reset) begin
      req_ready <= 1'b0;
      head_valid <= 1'b0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      stored <= 3'd0;
    end
    else begin
      req_ready <= accept_enable & (take | (occupancy < 4'(DEPTH)));
      if (head_open) begin
        head_valid <= stored != 3'd0;
      end
      if (refill) begin
        read_pointer <= advance(read_pointer);
      end
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      stored <= stored + 3'(push) - 3'(refill);
    end
  end

  // STORAGE ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       entry_clk;
    operation_t value;

    mou_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= request;
    end

    assign entry[i] = value;
  end

  always_comb begin
    stored_head = entry[0];
    for (int i = 1; i < ENTRIES; i++) begin
      if (read_pointer == 3'(i)) begin
        stored_head = entry[i];
      end
    end
  end

  // HEAD REGISTER
  mou_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (refill),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_store, head_addr, head_data, head_mask, head_wait_en, head_wait_token, head_rel_en, head_rel_token} <= stored_head;
    head_channel <= 2'(stored_head.addr >> interleave);
  end

endmodule
