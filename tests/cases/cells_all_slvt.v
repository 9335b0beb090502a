// Port registers and their clock buffer, all SLVT.
module cells_all_slvt (
  input  wire       clk,
  input  wire [1:0] d,
  output wire [1:0] q
);
  wire clk_root;
  wire [1:0] q_n;

  BUFx4_ASAP7_75t_SL root (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_SL r0 (.CLK(clk_root), .D(d[0]), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_SL r1 (.CLK(clk_root), .D(d[1]), .QN(q_n[1]));
  INVx2_ASAP7_75t_SL o0 (.A(q_n[0]), .Y(q[0]));
  INVx2_ASAP7_75t_SL o1 (.A(q_n[1]), .Y(q[1]));
endmodule
