// Four port registers behind two clock buffers.
module clock_balanced (
  input  wire       clk,
  input  wire [3:0] d,
  output wire [3:0] q
);
  wire clk_root;
  wire clk_leaf;
  wire [3:0] q_n;

  BUFx4_ASAP7_75t_R root (.A(clk), .Y(clk_root));
  BUFx4_ASAP7_75t_R leaf (.A(clk_root), .Y(clk_leaf));

  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk_leaf), .D(d[0]), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk_leaf), .D(d[1]), .QN(q_n[1]));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk_leaf), .D(d[2]), .QN(q_n[2]));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk_leaf), .D(d[3]), .QN(q_n[3]));

  INVx2_ASAP7_75t_R o0 (.A(q_n[0]), .Y(q[0]));
  INVx2_ASAP7_75t_R o1 (.A(q_n[1]), .Y(q[1]));
  INVx2_ASAP7_75t_R o2 (.A(q_n[2]), .Y(q[2]));
  INVx2_ASAP7_75t_R o3 (.A(q_n[3]), .Y(q[3]));
endmodule
