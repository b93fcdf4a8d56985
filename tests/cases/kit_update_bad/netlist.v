module rce (a, b, c, d, y, z);
  input a, b, c, d;
  output y, z;
  NAND4xp25_ASAP7_75t_R u_nand (.A(a), .B(b), .C(c), .D(d), .Y(y));
  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(z));
endmodule
