// ECO netlist with no banned cell
module rce (core_clk, scan_en, scan_in, d, q);
  input core_clk;
  input scan_en;
  input scan_in;
  input d;
  output q;
  wire a;
  wire b;
  SDFHx1_ASAP7_75t_R \u_intake.state_q_reg (.CLK(core_clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(a));
  AND2x2_ASAP7_75t_R \u_intake.match (.A(a), .B(d), .Y(b));
  BUFx2_ASAP7_75t_R \u_intake.out_buffer (.A(b), .Y(q));
endmodule
