// One port register behind eight more clock buffers than the other three.
module clock_unbalanced (
  input  wire       clk,
  input  wire [3:0] d,
  output wire [3:0] q
);
  wire clk_near;
  wire [8:0] clk_chain;
  wire [3:0] q_n;

  BUFx4_ASAP7_75t_R near (.A(clk), .Y(clk_near));

  BUFx2_ASAP7_75t_R chain0 (.A(clk), .Y(clk_chain[0]));
  BUFx2_ASAP7_75t_R chain1 (.A(clk_chain[0]), .Y(clk_chain[1]));
  BUFx2_ASAP7_75t_R chain2 (.A(clk_chain[1]), .Y(clk_chain[2]));
  BUFx2_ASAP7_75t_R chain3 (.A(clk_chain[2]), .Y(clk_chain[3]));
  BUFx2_ASAP7_75t_R chain4 (.A(clk_chain[3]), .Y(clk_chain[4]));
  BUFx2_ASAP7_75t_R chain5 (.A(clk_chain[4]), .Y(clk_chain[5]));
  BUFx2_ASAP7_75t_R chain6 (.A(clk_chain[5]), .Y(clk_chain[6]));
  BUFx2_ASAP7_75t_R chain7 (.A(clk_chain[6]), .Y(clk_chain[7]));
  BUFx2_ASAP7_75t_R chain8 (.A(clk_chain[7]), .Y(clk_chain[8]));

  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk_near), .D(d[0]), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk_near), .D(d[1]), .QN(q_n[1]));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk_near), .D(d[2]), .QN(q_n[2]));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk_chain[8]), .D(d[3]), .QN(q_n[3]));

  INVx2_ASAP7_75t_R o0 (.A(q_n[0]), .Y(q[0]));
  INVx2_ASAP7_75t_R o1 (.A(q_n[1]), .Y(q[1]));
  INVx2_ASAP7_75t_R o2 (.A(q_n[2]), .Y(q[2]));
  INVx2_ASAP7_75t_R o3 (.A(q_n[3]), .Y(q[3]));
endmodule
