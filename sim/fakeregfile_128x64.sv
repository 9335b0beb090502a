// Simulation model of the ASAP7 fakeregfile_128x64 macro with its real pins.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // READ PORT
  // A read of the word written at the same edge returns the old word, and
  // rdata_out holds its last value while ren_in is low.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // WRITE PORT
  // A mask bit of 1 writes the data bit.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
