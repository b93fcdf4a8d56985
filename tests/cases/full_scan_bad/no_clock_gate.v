// Full scan, but no clock gate
module rce (clk, scan_en, d, scan_in, q);
  input clk;
  input scan_en;
  input d;
  input scan_in;
  output q;
  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(q1));
  SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q));
endmodule
