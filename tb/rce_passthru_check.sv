// Pass-through driver and checker on dp_clk
module rce_passthru_check (
  input  logic         dp_clk,
  input  logic         dp_rst_n,
  input  logic [63:0]  seed,
  output logic [511:0] pt_in_data,
  output logic [63:0]  pt_in_side,
  input  logic [511:0] pt_out_data,
  input  logic [63:0]  pt_out_side,
  output int           errors,
  output int           beats,
  output int           zero_beats
);

  // Reference of the two stages and of the reset synchronizer. The known flags stay
  // low until the random start state has been flushed out.
  logic [511:0] stage1_data, stage2_data;
  logic [63:0]  stage1_side, stage2_side;
  logic         stage1_data_known, stage2_data_known;
  logic         stage1_side_known, stage2_side_known;
  logic         sync1, sync2;
  int           edges;
  logic [63:0]  rng;

  initial begin
    errors = 0;
    beats = 0;
    zero_beats = 0;
    edges = 0;
    sync1 = 1'b0;
    sync2 = 1'b0;
    stage1_data = '0;
    stage2_data = '0;
    stage1_side = '0;
    stage2_side = '0;
    stage1_data_known = 1'b0;
    stage2_data_known = 1'b0;
    stage1_side_known = 1'b0;
    stage2_side_known = 1'b0;
    pt_in_data = '0;
    pt_in_side = '0;
    rng = 64'h9e37_79b9_7f4a_7c15;
  end

  always @(posedge dp_clk) begin
    logic in_reset;
    logic reset_known;
    logic [511:0] new_data;
    logic [63:0] new_side;

    if (edges == 0)
      rng = seed ^ 64'h9e37_79b9_7f4a_7c15;

    // Outputs before this edge
    if (stage2_data_known && pt_out_data !== stage2_data) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %0t pt_out_data differs from the beat sampled two edges earlier", $time);
    end
    if (stage2_side_known && pt_out_side !== stage2_side) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %0t pt_out_side %016h, expected %016h", $time, pt_out_side, stage2_side);
    end
    if (stage2_side_known) begin
      beats++;
      if (stage2_side == 0)
        zero_beats++;
    end

    // Stage registers at this edge
    reset_known = edges >= 2;
    in_reset = !sync2;
    stage2_data = stage1_data;
    stage2_data_known = stage1_data_known;
    stage1_data = pt_in_data;
    stage1_data_known = 1'b1;
    if (!reset_known) begin
      stage2_side_known = 1'b0;
      stage1_side_known = 1'b0;
    end else if (in_reset) begin
      stage2_side = '0;
      stage2_side_known = 1'b1;
      stage1_side = '0;
      stage1_side_known = 1'b1;
    end else begin
      stage2_side = stage1_side;
      stage2_side_known = stage1_side_known;
      stage1_side = pt_in_side;
      stage1_side_known = 1'b1;
    end
    sync2 = sync1;
    sync1 = dp_rst_n;
    edges++;

    // Next beat
    for (int i = 0; i < 9; i++) begin
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 7);
      rng = rng ^ (rng << 17);
      if (i < 8)
        new_data[i*64 +: 64] = rng;
      else
        new_side = rng;
    end
    pt_in_data <= new_data;
    pt_in_side <= new_side;
  end

endmodule
