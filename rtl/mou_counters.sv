// Event counters and sticky error bits of the core clock domain.
module mou_counters (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [2:0]       issued_count,
  input  logic [2:0]       loads_issued_count,
  input  logic [3:0]       response_count,
  input  logic [1:0]       token_message_count,
  input  logic [2:0]       token_error_count,
  input  logic [2:0]       response_error_count,
  input  logic [2:0]       mask_error_count,
  input  logic [2:0]       error_clear,         // mask, response, token

  output logic [6:0][31:0] counter_values,      // ISSUED to MASK_ERRORS in address order
  output logic [2:0]       error_status         // mask, response, token
);

  localparam int COUNTERS = 7;

  // EVENT CAPTURE
  logic [COUNTERS-1:0][3:0] increment;

  always_ff @(posedge clk) begin
    if (reset) begin
      increment <= '0;
    end else begin
      increment[0] <= {1'b0, issued_count};
      increment[1] <= {1'b0, loads_issued_count};
      increment[2] <= response_count;
      increment[3] <= {2'd0, token_message_count};
      increment[4] <= {1'b0, token_error_count};
      increment[5] <= {1'b0, response_error_count};
      increment[6] <= {1'b0, mask_error_count};
    end
  end

  // COUNTERS
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_enable;
    logic        counter_clk;
    logic [31:0] count;

    assign counter_enable = reset | (increment[index] != 4'd0);

    mou_clock_gate u_gate (
      .clk       (clk),
      .enable    (counter_enable),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= 32'd0;
      end else begin
        count <= count + {28'd0, increment[index]};
      end
    end

    assign counter_values[index] = count;
  end

  // STICKY ERROR BITS
  logic [2:0] error_event;

  assign error_event[0] = increment[4] != 4'd0;
  assign error_event[1] = increment[5] != 4'd0;
  assign error_event[2] = increment[6] != 4'd0;

  // A new error in the cycle of a clear wins, so no event is lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      error_status <= 3'd0;
    end else begin
      error_status <= (error_status & ~error_clear) | error_event;
    end
  end

endmodule
