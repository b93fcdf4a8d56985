// 256x64 SRAM macro for the project's four-state runs
`timescale 1ns/1ps
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];
  integer word;

  // A write replaces the word, where the kit's model ORs it in. Read data is
  // unknown after a cycle without chip enable, and an unknown control input
  // spoils the whole array, so the design is seen to rely on neither.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^addr_in === 1'bx || we_in !== 1'b0 && we_in !== 1'b1) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= 64'bx;
        rd_out <= 64'bx;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 64'bx;
    end else begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= 64'bx;
      rd_out <= 64'bx;
    end
  end

endmodule
