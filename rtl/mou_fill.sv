// Two register stages of the fill bus crossing the block.
module mou_fill (
  input  logic         clk,
  input  logic [575:0] fill_in,
  output logic [575:0] fill_out
);

  // Plain flops without reset or gating, because the bus carries data every
  // cycle and its function belongs to the memory system.
  logic [575:0] stage1_reg;  // lower third of the core
  logic [575:0] stage2_reg;  // upper third of the core

  always_ff @(posedge clk) begin
    stage1_reg <= fill_in;
    stage2_reg <= stage1_reg;
  end

  assign fill_out = stage2_reg;

endmodule
