// Valid/ready rule of an output link: valid holds with its data until taken
module rce_link_check #(
  parameter string NAME = "link",
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             exempt,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] data,
  output int               errors,
  output int               stalls
);

  logic             offered;
  logic [WIDTH-1:0] offered_data;

  initial begin
    errors = 0;
    stalls = 0;
    offered = 1'b0;
    offered_data = '0;
  end

  always @(posedge clk) begin
    if (exempt) begin
      offered = 1'b0;
    end else begin
      if (offered && !valid) begin
        errors++;
        if (errors <= 10)
          $display("ERROR %0t %s_valid fell before its transfer", $time, NAME);
      end else if (offered && data !== offered_data) begin
        errors++;
        if (errors <= 10)
          $display("ERROR %0t %s_data changed while valid and not taken", $time, NAME);
      end
      if (valid && !ready)
        stalls++;
      offered = valid && !ready;
      offered_data = data;
    end
  end

endmodule
