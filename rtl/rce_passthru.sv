// Receive payload of port 0, two dp_clk stages; the reset clears only the sideband.
module rce_passthru (
  input  logic         clk,
  input  logic         rst,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_side,
  output logic [511:0] out_data,
  output logic [63:0]  out_side
);

  logic [511:0] first_data;
  logic [63:0]  first_side;

  always_ff @(posedge clk) begin
    first_data <= in_data;
    out_data <= first_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_side <= '0;
      out_side <= '0;
    end else begin
      first_side <= in_side;
      out_side <= first_side;
    end
  end

endmodule
