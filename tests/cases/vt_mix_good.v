// Vt mix check input: 8 of 25 standard cells are SLVT, exactly the limit of 32%

module vt_mix_good (input clk, input a, input b, output y);
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9, n10, n11, n12, n13, n14, n15, n16, n17, n18, n19, n20, n21, n22, n23, n24;
  TAPCELL_ASAP7_75t_L tap_0 ();
  fakeregfile_64x64 ram_0 (.rclk(clk), .wclk(clk));
  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  NOR2xp33_ASAP7_75t_SL g2 (.A(a), .B(n1), .Y(n2));
  INVx1_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_SL g4 (.A(n3), .B(b), .Y(n4));
  NAND2xp5_ASAP7_75t_SL g5 (.A(n4), .B(a), .Y(n5));
  INVx1_ASAP7_75t_SL g6 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_SL g7 (.A(n6), .Y(n7));
  OR2x2_ASAP7_75t_SL g8 (.A(n7), .B(b), .Y(n8));
  NAND2xp5_ASAP7_75t_L g9 (.A(n8), .B(a), .Y(n9));
  NOR2xp33_ASAP7_75t_L g10 (.A(n9), .B(b), .Y(n10));
  INVx1_ASAP7_75t_L g11 (.A(n10), .Y(n11));
  AND2x2_ASAP7_75t_L g12 (.A(n11), .B(a), .Y(n12));
  BUFx2_ASAP7_75t_L g13 (.A(n12), .Y(n13));
  OR2x2_ASAP7_75t_L g14 (.A(n13), .B(b), .Y(n14));
  INVx1_ASAP7_75t_L g15 (.A(n14), .Y(n15));
  NAND2xp5_ASAP7_75t_L g16 (.A(n15), .B(a), .Y(n16));
  NOR2xp33_ASAP7_75t_L g17 (.A(n16), .B(b), .Y(n17));
  INVx1_ASAP7_75t_L g18 (.A(n17), .Y(n18));
  AND2x2_ASAP7_75t_L g19 (.A(n18), .B(a), .Y(n19));
  BUFx2_ASAP7_75t_L g20 (.A(n19), .Y(n20));
  OR2x2_ASAP7_75t_R g21 (.A(n20), .B(b), .Y(n21));
  INVx1_ASAP7_75t_R g22 (.A(n21), .Y(n22));
  BUFx2_ASAP7_75t_R g23 (.A(n22), .Y(n23));
  TIELOx1_ASAP7_75t_L tie_0 ();
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n23), .QN(y));
endmodule
