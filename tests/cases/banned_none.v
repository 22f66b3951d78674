// Allowed cells only: two-input groups, x2 drivers, LVT and RVT storage

module dms (
  input  clk,
  input  a,
  input  b,
  input  c,
  output y
);

  wire [2:0] n;
  wire q;

  INVx2_ASAP7_75t_R g0 (.A(a), .Y(n[0]));
  AOI21xp5_ASAP7_75t_L g1 (.A1(n[0]), .A2(b), .B(c), .Y(n[1]));
  OAI22xp5_ASAP7_75t_SL g2 (.A1(n[1]), .A2(a), .B1(b), .B2(c), .Y(n[2]));
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(n[2]), .QN(q));
  ICGx1_ASAP7_75t_R cg0 (.CLK(clk), .ENA(a), .SE(1'b0), .GCLK());
  BUFx2_ASAP7_75t_R g3 (.A(q), .Y(y));

endmodule
