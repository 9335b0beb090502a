// Reset synchronizer of one clock domain.
module mou_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  // Assertion is synchronized as well as release, because no ASAP7 scan flop
  // has an asynchronous clear. The logic enters and leaves reset two edges
  // after the pin.
  mou_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(reset_n_in),
    .q(reset_n_out)
  );

endmodule
