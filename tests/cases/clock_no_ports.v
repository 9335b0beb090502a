// A clocked toggle register that no port reaches.
module clock_no_ports (
  input  wire clk,
  input  wire d,
  output wire q
);
  wire clk_root;
  wire state_n;
  wire state;

  BUFx4_ASAP7_75t_R root (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R toggle (.CLK(clk_root), .D(state), .QN(state_n));
  INVx1_ASAP7_75t_R feedback (.A(state_n), .Y(state));
  TIELOx1_ASAP7_75t_R tie (.L(q));
endmodule
