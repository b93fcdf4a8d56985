// Two-entry ordered write buffer in front of one SRAM macro.
// Writes wait here and drain, oldest first, in cycles in which the macro is not
// read. Read data is corrected in the cycle after the read from the entries,
// youngest first, so the macro and its buffer behave as one memory. During the
// reset sweep the macro writes the head entry, which holds zeros because
// push_data is zero while rst is high and every entry loads in reset.
module rce_write_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sweeping,
  input  logic [7:0]  sweep_address,

  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,

  input  logic        push,
  input  logic [7:0]  push_address,
  input  logic [63:0] push_data,
  output logic        full,

  output logic        macro_enable,
  output logic        macro_write,
  output logic [7:0]  macro_address,
  output logic [63:0] macro_write_data,
  input  logic [63:0] macro_read_data
);

  logic [1:0]  valid;
  logic        read_pointer;
  logic        write_pointer;
  logic [7:0]  entry_address [2];
  logic [63:0] entry_data [2];
  logic [7:0]  last_address;
  logic        drain;
  logic        younger;
  logic        hit_younger;
  logic        hit_older;

  assign full = valid[0] & valid[1];
  assign drain = valid[read_pointer] & ~read & ~sweeping;

  // Macro port
  assign macro_enable = sweeping | read | drain;
  assign macro_write = sweeping | drain;
  assign macro_address = sweeping ? sweep_address : (read ? read_address : entry_address[read_pointer]);
  assign macro_write_data = entry_data[read_pointer];

  // Pointers and valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        valid[i] <= (valid[i] & ~(drain & (read_pointer == 1'(i)))) | (push & (write_pointer == 1'(i)));
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (drain) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // Entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        entry_clk;
    logic [7:0]  stored_address;
    logic [63:0] stored_data;

    rce_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push & (write_pointer == 1'(i))) | rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_address <= push_address;
      stored_data <= push_data;
    end

    assign entry_address[i] = stored_address;
    assign entry_data[i] = stored_data;
  end

  // Read correction
  always_ff @(posedge clk) begin
    if (read) begin
      last_address <= read_address;
    end
  end

  assign younger = ~read_pointer;
  assign hit_younger = valid[younger] & (entry_address[younger] == last_address);
  assign hit_older = valid[read_pointer] & (entry_address[read_pointer] == last_address);

  always_comb begin
    if (hit_younger) begin
      read_data = entry_data[younger];
    end else if (hit_older) begin
      read_data = entry_data[read_pointer];
    end else begin
      read_data = macro_read_data;
    end
  end

  // Checks
`ifndef SYNTHESIS
  // Nothing is checked before the first reset, because a random start state
  // is only cleared by it. The flag is for simulation alone.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(push && full && !drain));
`endif

endmodule
