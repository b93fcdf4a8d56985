// A gate netlist with a logic expression in it, which the reader must refuse
module rce (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  assign y = n1 & b;
endmodule
