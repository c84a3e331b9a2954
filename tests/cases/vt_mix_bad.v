// Vt mix check input: 4 of 10 standard cells are SLVT, over the limit of 32%

module vt_mix_bad (input clk, input a, input b, output y);
  wire n1, n2, n3, n4, n5, n6, n7, n8;
  TAPCELL_ASAP7_75t_L tap_0 ();
  FILLER_ASAP7_75t_L fill_0 ();
  fakeram_256x128 ram_0 (.clk(clk));
  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  NOR2xp33_ASAP7_75t_SL g2 (.A(a), .B(n1), .Y(n2));
  INVx1_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_SL g4 (.A(n3), .B(b), .Y(n4));
  NAND2xp5_ASAP7_75t_L g5 (.A(n4), .B(a), .Y(n5));
  INVx1_ASAP7_75t_L g6 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_L g7 (.A(n6), .Y(n7));
  OR2x2_ASAP7_75t_R g8 (.A(n7), .B(b), .Y(n8));
  TIELOx1_ASAP7_75t_L tie_0 ();
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n8), .QN(y));
endmodule
