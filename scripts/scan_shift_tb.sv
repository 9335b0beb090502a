`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  integer            samples;

  `include "scan_shift_dut.svh"

  // Both clocks run at the shift period of 10 ns, rising at 5 ns.
  always #5 shift_clock = ~shift_clock;

  // SHIFT
  // Each cycle scan_in changes 5 ns before the rising edge and scan_out is
  // sampled 1 ns before it, so no sample races a clock edge.
  initial begin
    $readmemb("pattern.mem", pattern);
    samples = $fopen("samples.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(samples, "%b", scan_out);
      #6;
    end
    $fclose(samples);
    $finish;
  end

endmodule
