// Round-robin arbiter: masked priority over parallel-prefix first-one search.
module rce_round_robin #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] above,
  output logic [WIDTH-1:0] grant,
  output logic             granted,
  output logic [WIDTH-1:0] next_above
);

  // Kogge-Stone prefix OR: bit i is the OR of bits 0 to i
  function automatic logic [WIDTH-1:0] prefix_or(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_prefix;
  logic [WIDTH-1:0] masked_first;
  logic             masked_found;
  logic [WIDTH-1:0] full_prefix;
  logic [WIDTH-1:0] full_first;

  // Requests after the last grant
  assign masked = request & above;
  assign masked_prefix = prefix_or(masked);
  assign masked_first = masked & ~(masked_prefix << 1);
  assign masked_found = masked_prefix[WIDTH-1];

  // Wrap to the lowest request
  assign full_prefix = prefix_or(request);
  assign full_first = request & ~(full_prefix << 1);

  assign granted = full_prefix[WIDTH-1];
  assign grant = masked_found ? masked_first : full_first;
  assign next_above = masked_found ? (masked_prefix ^ masked_first) : (full_prefix ^ full_first);

endmodule
