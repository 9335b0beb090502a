// Token scoreboard with one presence bit for each of the 256 ordering tokens.
module mou_scoreboard (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            token_enable,

  // TOKEN PORTS
  input  logic [1:0]      token_valid,
  input  logic [1:0][7:0] token_id,
  output logic [1:0]      tok_ready,

  // RELEASES AND CONSUMES
  input  logic [3:0]      release_valid,
  input  logic [3:0][7:0] release_id,
  input  logic [7:0]      consume_valid,       // by port
  input  logic [7:0][7:0] consume_id,

  // STATE AND EVENTS
  output logic [255:0]    present,
  output logic [1:0]      message_valid,       // token messages applied at the next edge
  output logic [1:0][7:0] message_id,
  output logic [1:0]      token_message_count,
  output logic [2:0]      token_error_count
);

  logic [5:0]      set_valid;
  logic [5:0][7:0] set_id;
  logic [255:0]    set_bits;
  logic [255:0]    consume_bits;
  logic [5:0]      set_error;
  logic [5:0]      error_flags;

  function automatic logic [255:0] decode(input logic valid, input logic [7:0] id);
    logic [15:0] low;
    logic [15:0] high;
    low = 16'b1 << id[3:0];
    high = {16{valid}} & (16'b1 << id[7:4]);
    for (int i = 0; i < 256; i++) begin
      decode[i] = high[i / 16] & low[i % 16];
    end
  endfunction

  // TOKEN MESSAGE REGISTERS
  // Messages are registered before they reach the bits, so the port inputs see only an enable.
  always_ff @(posedge clk) begin
    if (reset) begin
      tok_ready <= 2'b00;
      message_valid <= 2'b00;
    end
    else begin
      tok_ready <= {2{token_enable}};
      message_valid <= token_valid & tok_ready;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_message
    logic       message_clk;
    logic [7:0] id;

    mou_clock_gate u_gate (
      .clk       (clk),
      .enable    (token_valid[k] & tok_ready[k]),
      .scan_en   (scan_en),
      .gated_clk (message_clk)
    );

    always_ff @(posedge message_clk) begin
      id <= token_id[k];
    end

    assign message_id[k] = id;
  end

  // SETS AND CONSUMES
  assign set_valid = {release_valid, message_valid};
  assign set_id = {release_id, message_id};

  always_comb begin
    set_bits = '0;
    for (int k = 0; k < 6; k++) begin
      set_bits = set_bits | decode(set_valid[k], set_id[k]);
    end
    consume_bits = '0;
    for (int p = 0; p < 8; p++) begin
      consume_bits = consume_bits | decode(consume_valid[p], consume_id[p]);
    end
  end

  // A set and a consume of one bit at one edge leave it set.
  always_ff @(posedge clk) begin
    if (reset) begin
      present <= '0;
    end
    else begin
      present <= set_bits | (present & ~consume_bits);
    end
  end

  // DOUBLE SET DETECTION
  // A set is an error when its bit stays set through this edge or an earlier source sets the same bit.
  // The consume is matched by compare rather than through consume_bits to keep the late grant path short.
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic held;
      logic repeated;
      held = present[set_id[k]];
      for (int p = 0; p < 8; p++) begin
        if (consume_valid[p] && consume_id[p] == set_id[k]) begin
          held = 1'b0;
        end
      end
      repeated = 1'b0;
      for (int j = 0; j < 6; j++) begin
        if (j < k && set_valid[j] && set_id[j] == set_id[k]) begin
          repeated = 1'b1;
        end
      end
      set_error[k] = set_valid[k] & (held | repeated);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_flags <= 6'b0;
    end
    else begin
      error_flags <= set_error;
    end
  end

  // EVENT COUNTS
  always_comb begin
    token_message_count = 2'(message_valid[0]) + 2'(message_valid[1]);
    token_error_count = '0;
    for (int k = 0; k < 6; k++) begin
      token_error_count = token_error_count + 3'(error_flags[k]);
    end
  end

endmodule
