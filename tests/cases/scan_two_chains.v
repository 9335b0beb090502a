module mou (clk,
    pclk,
    rst_n,
    scan_en,
    scan_in,
    scan_out,
    data_in,
    data_out);
 input clk;
 input pclk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [1:0] data_in;
 output data_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire clknet0;
 wire clknet1;
 wire clknet2;
 wire clknet3;
 wire gated_clk;
 wire enable;
 wire meta;
 wire q0;
 wire q1;
 wire q1_n;
 wire q2;
 wire q3;
 wire q4;
 wire d0;
 wire d1;

 TAPCELL_ASAP7_75t_L PHY_TAP_0 ();
 BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_L input2 (.A(scan_en),
    .Y(net2));
 BUFx2_ASAP7_75t_R input3 (.A(rst_n),
    .Y(net3));
 BUFx4f_ASAP7_75t_SL clkbuf_0 (.A(clk),
    .Y(clknet0));
 BUFx4f_ASAP7_75t_SL clkbuf_1 (.A(clknet0),
    .Y(clknet1));
 BUFx4f_ASAP7_75t_SL clkbuf_2 (.A(clknet1),
    .Y(clknet2));
 BUFx4f_ASAP7_75t_SL clkbuf_3 (.A(clknet2),
    .Y(clknet3));
 AND2x2_ASAP7_75t_SL _10_ (.A(data_in[0]),
    .B(net3),
    .Y(enable));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clknet3),
    .ENA(enable),
    .SE(net2),
    .GCLK(gated_clk));
 NAND2x1_ASAP7_75t_L _11_ (.A(q0),
    .B(data_in[1]),
    .Y(d0));
 XOR2x2_ASAP7_75t_R _12_ (.A(q2),
    .B(meta),
    .Y(d1));
 DFFHQNx1_ASAP7_75t_L \u_sync.meta_reg$_DFF_P_  (.CLK(clk),
    .D(data_in[1]),
    .QN(meta));
 SDFHx1_ASAP7_75t_L \reg_a[0]$_DFF_P_  (.CLK(clk),
    .QN(q0),
    .D(d0),
    .SE(net2),
    .SI(net1));
 SDFHx1_ASAP7_75t_L \reg_a[1]$_DFF_P_  (.CLK(gated_clk),
    .QN(q1),
    .D(d1),
    .SE(net2),
    .SI(q0));
 INVx1_ASAP7_75t_R _13_ (.A(q1),
    .Y(q1_n));
 SDFHx1_ASAP7_75t_L \reg_a[2]$_DFF_P_  (.CLK(clknet1),
    .QN(q2),
    .D(q0),
    .SE(net2),
    .SI(q1_n));
 BUFx2_ASAP7_75t_L output1 (.A(q2),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L input4 (.A(scan_in[1]),
    .Y(net4));
 SDFHx1_ASAP7_75t_L \reg_b[0]$_DFF_P_  (.CLK(pclk),
    .QN(q3),
    .D(data_in[0]),
    .SE(net2),
    .SI(net4));
 SDFHx1_ASAP7_75t_L \reg_b[1]$_DFF_P_  (.CLK(pclk),
    .QN(q4),
    .D(q3),
    .SE(net2),
    .SI(q3));
 BUFx2_ASAP7_75t_L output2 (.A(q4),
    .Y(net5));
 assign scan_out[1] = net5;
 OR2x2_ASAP7_75t_R _14_ (.A(q4),
    .B(q2),
    .Y(data_out));
endmodule
