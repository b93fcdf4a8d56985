// Scan faults: a flop without scan, scan enables tied low, inverted or taken
// from logic, and a clock gate whose test enable is not scan_en
module rce (clk, scan_en, d, scan_in, q);
  input clk;
  input scan_en;
  input d;
  input scan_in;
  output q;
  TIELOx1_ASAP7_75t_R tie (.L(low));
  BUFx4_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
  INVx1_ASAP7_75t_R enable_inverter (.A(scan_en), .Y(enable_low));
  NAND2xp5_ASAP7_75t_R enable_logic (.A(scan_en), .B(d), .Y(enable_mixed));
  ICGx1_ASAP7_75t_R gate_ok (.CLK(clk), .ENA(d), .SE(enable), .GCLK(gated_ok));
  ICGx1_ASAP7_75t_R gate_mixed (.CLK(clk), .ENA(d), .SE(enable_mixed), .GCLK(gated_mixed));
  SDFHx1_ASAP7_75t_R flop_ok (.CLK(gated_ok), .D(d), .SE(enable), .SI(scan_in), .QN(q1));
  DFFHQNx1_ASAP7_75t_R flop_plain (.CLK(clk), .D(q1), .QN(q2));
  SDFHx1_ASAP7_75t_R flop_tied (.CLK(clk), .D(q2), .SE(low), .SI(q1), .QN(q3));
  SDFHx1_ASAP7_75t_R flop_inverted (.CLK(gated_mixed), .D(q3), .SE(enable_low), .SI(q3), .QN(q));
endmodule
