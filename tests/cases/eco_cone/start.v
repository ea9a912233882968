// Start netlist of the cone-copy self-test, written by hand in the form of a routed netlist.
module eco_case (clk,
    scan_en,
    scan_in,
    sel,
    a,
    b,
    y,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input sel;
 input [3:0] a;
 input [3:0] b;
 output [1:0] y;
 output scan_out;

 wire clknet_0_clk;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire r0_qn;
 wire r1_qn;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 AND2x2_ASAP7_75t_R _10_ (.A(a[0]),
    .B(b[0]),
    .Y(n1));
 INVx1_ASAP7_75t_L rebuffer1 (.A(n1),
    .Y(n2));
 INVx1_ASAP7_75t_L rebuffer2 (.A(n2),
    .Y(n3));
 XOR2x2_ASAP7_75t_SL _11_ (.A(sel),
    .B(n3),
    .Y(n4));
 HB1xp67_ASAP7_75t_R hold1 (.A(n4),
    .Y(n5));
 SDFHx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clknet_0_clk),
    .D(n5),
    .SE(scan_en),
    .SI(scan_in),
    .QN(r0_qn));
 OR2x2_ASAP7_75t_L _12_ (.A(a[1]),
    .B(r0_qn),
    .Y(n6));
 SDFHx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clknet_0_clk),
    .D(n6),
    .SE(scan_en),
    .SI(r0_qn),
    .QN(r1_qn));
 NAND2x1_ASAP7_75t_R _13_ (.A(r0_qn),
    .B(r1_qn),
    .Y(n7));
 BUFx2_ASAP7_75t_R output1 (.A(n7),
    .Y(y[0]));
 AO21x1_ASAP7_75t_R _14_ (.A1(a[2]),
    .A2(b[2]),
    .B(sel),
    .Y(n8));
 BUFx2_ASAP7_75t_R output2 (.A(n8),
    .Y(y[1]));
 BUFx2_ASAP7_75t_R output3 (.A(r1_qn),
    .Y(scan_out));
 TAPCELL_ASAP7_75t_R TAP_1 ();
 FILLER_ASAP7_75t_R FILLER_0_1 ();
 DECAPx1_ASAP7_75t_R FILLER_0_2 ();
endmodule
