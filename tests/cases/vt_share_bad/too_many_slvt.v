// Four SLVT cells of ten: 40%, over the limit. With the taps and fill
// counted as cells it would read 28.6% and pass.
module rce (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;
  INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u2 (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_R u3 (.A(n2), .B(b), .Y(n3));
  BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_L u5 (.A(n4), .B(b), .Y(n5));
  INVx2_ASAP7_75t_L u6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_SL u7 (.A(n6), .Y(n7));
  NAND2xp5_ASAP7_75t_SL u8 (.A(n7), .B(a), .Y(n8));
  BUFx2_ASAP7_75t_SL u9 (.A(n8), .Y(n9));
  BUFx4_ASAP7_75t_SL u10 (.A(n9), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  TAPCELL_ASAP7_75t_R tap2 ();
  FILLER_ASAP7_75t_SL fill1 ();
  FILLERxp5_ASAP7_75t_SL fill2 ();
endmodule
