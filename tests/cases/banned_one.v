// One banned cell, an AOI211, among allowed ones

module dms (
  input  clk,
  input  a,
  input  b,
  input  c,
  input  d,
  output y
);

  wire [3:0] n;
  wire q;

  INVx2_ASAP7_75t_R g0 (.A(a), .Y(n[0]));
  AOI21xp5_ASAP7_75t_L g1 (.A1(n[0]), .A2(b), .B(c), .Y(n[1]));
  AOI211xp5_ASAP7_75t_R g2 (.A1(n[1]), .A2(b), .B(c), .C(d), .Y(n[2]));
  OAI22xp5_ASAP7_75t_SL g3 (.A1(n[2]), .A2(a), .B1(b), .B2(c), .Y(n[3]));
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(n[3]), .QN(q));
  BUFx2_ASAP7_75t_R g4 (.A(q), .Y(y));

endmodule
