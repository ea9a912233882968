// Patched netlist of the cone-copy self-test, written by hand in the form of a synthesized netlist.
module eco_case(clk, scan_en, scan_in, sel, a, b, y, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input sel;
  input [3:0] a;
  input [3:0] b;
  output [1:0] y;
  output scan_out;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  AND2x2_ASAP7_75t_R _20_ (
    .A(a[0]),
    .B(b[0]),
    .Y(_00_)
  );
  XOR2x2_ASAP7_75t_R _21_ (
    .A(_00_),
    .B(sel),
    .Y(_01_)
  );
  DFFHQNx1_ASAP7_75t_R \r0$_DFF_P_  (
    .CLK(clk),
    .D(_01_),
    .QN(_02_)
  );
  AND2x2_ASAP7_75t_R _22_ (
    .A(a[1]),
    .B(_02_),
    .Y(_03_)
  );
  DFFHQNx1_ASAP7_75t_R \r1$_DFFE_PP_  (
    .CLK(clk),
    .D(_03_),
    .QN(_04_)
  );
  NAND2x1_ASAP7_75t_R _23_ (
    .A(_02_),
    .B(_04_),
    .Y(y[0])
  );
  XOR2x2_ASAP7_75t_R _24_ (
    .A(a[3]),
    .B(b[3]),
    .Y(_05_)
  );
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (
    .CLK(clk),
    .D(_05_),
    .QN(_06_)
  );
  AO21x1_ASAP7_75t_R _25_ (
    .A1(a[2]),
    .A2(b[2]),
    .B(sel),
    .Y(_07_)
  );
  INVx1_ASAP7_75t_R _26_ (
    .A(_06_),
    .Y(_08_)
  );
  OR2x2_ASAP7_75t_R _27_ (
    .A(_07_),
    .B(_08_),
    .Y(y[1])
  );
  TIELOx1_ASAP7_75t_R _28_ (
    .L(scan_out)
  );
endmodule
