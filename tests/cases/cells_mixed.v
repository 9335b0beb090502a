// Two SLVT cells of nine, beside SLVT fill and decap that the count leaves out.
module cells_mixed (
  input  wire       clk,
  input  wire [1:0] d,
  output wire [1:0] q
);
  wire clk_root;
  wire [1:0] q_n;
  wire [1:0] q_buffered;

  BUFx4_ASAP7_75t_SL root (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk_root), .D(d[0]), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk_root), .D(d[1]), .QN(q_n[1]));
  INVx2_ASAP7_75t_SL o0 (.A(q_n[0]), .Y(q_buffered[0]));
  INVx2_ASAP7_75t_L o1 (.A(q_n[1]), .Y(q_buffered[1]));
  BUFx2_ASAP7_75t_R b0 (.A(q_buffered[0]), .Y(q[0]));
  BUFx2_ASAP7_75t_R b1 (.A(q_buffered[1]), .Y(q[1]));

  TAPCELL_ASAP7_75t_R tap0 ();
  TAPCELL_ASAP7_75t_R tap1 ();

  DECAPx1_ASAP7_75t_SL decap0 ();
  DECAPx1_ASAP7_75t_SL decap1 ();
  DECAPx2_ASAP7_75t_SL decap2 ();
  FILLER_ASAP7_75t_SL fill0 ();
  FILLERxp5_ASAP7_75t_SL fill1 ();
endmodule
