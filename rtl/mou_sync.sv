// Two-flop synchronizer into the clock domain of clk.
module mou_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta_reg;  // first stage, kept off the scan chains
  logic [WIDTH-1:0] sync_reg;

  always_ff @(posedge clk) begin
    meta_reg <= d;
    sync_reg <= meta_reg;
  end

  assign q = sync_reg;

endmodule
