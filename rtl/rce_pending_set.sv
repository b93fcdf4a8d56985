// Pending set of the grant scheduler: one bit per sender, and the next pending
// sender after the last one admitted, by sender ID. The bits are kept in 64
// clock-gated groups of 32. The search takes two cycles: first the rest of the
// last admitted sender's group, then the next group that a registered summary
// shows as non-empty.
module rce_pending_set (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Set from a broadcast
  input  logic        set_valid,
  input  logic [10:0] set_sender,

  // Set at an eviction, clear at an admission
  input  logic        write_valid,
  input  logic [10:0] write_sender,
  input  logic        write_value,

  // Candidate for admission
  input  logic        take,
  output logic        pending_any,
  output logic        candidate_valid,
  output logic [10:0] candidate_sender
);

  localparam int GROUPS = 64;
  localparam int GROUP_BITS = 32;

  logic [GROUP_BITS-1:0] bits [GROUPS];
  logic [GROUPS-1:0]     group_any;
  logic [GROUPS-1:0]     group_any_q;
  logic [GROUP_BITS-1:0] set_decode;
  logic [GROUP_BITS-1:0] write_decode;
  logic [GROUP_BITS-1:0] set_bits;
  logic [GROUP_BITS-1:0] write_set_bits;
  logic [GROUP_BITS-1:0] write_clear_bits;

  logic [10:0] pointer_q;
  logic        search_next_q;
  logic [5:0]  search_group_q;
  logic        candidate_valid_q;
  logic [10:0] candidate_sender_q;

  logic [5:0]            read_group;
  logic [GROUP_BITS-1:0] read_word;
  logic [GROUP_BITS-1:0] above_pointer;
  logic [GROUP_BITS-1:0] search_word;
  logic                  search_found;
  logic [4:0]            search_bit;
  logic [GROUPS-1:0]     groups_above;
  logic [GROUPS-1:0]     groups_masked;
  logic [GROUPS-1:0]     next_group_grant;
  logic                  next_group_granted;
  logic [5:0]            next_group;

  function automatic logic [GROUPS-1:0] first_group(input logic [GROUPS-1:0] value);
    logic [GROUPS-1:0] prefix;
    prefix = value;
    for (int span = 1; span < GROUPS; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    return value & ~(prefix << 1);
  endfunction

  // Bit masks shared by all groups. Reset goes through the clearing path.
  assign set_decode = GROUP_BITS'(1) << set_sender[4:0];
  assign write_decode = GROUP_BITS'(1) << write_sender[4:0];
  assign set_bits = set_valid ? set_decode : '0;
  assign write_set_bits = (write_value && !rst) ? write_decode : '0;
  assign write_clear_bits = rst ? '1 : (write_value ? '0 : write_decode);

  // Bit groups
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                  set_hit;
    logic                  write_hit;
    logic                  group_clk;
    logic [GROUP_BITS-1:0] bits_q;

    assign set_hit = ~rst & (set_sender[10:5] == 6'(group));
    assign write_hit = rst | (write_valid & (write_sender[10:5] == 6'(group)));

    rce_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_hit | (set_valid & set_hit)),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      bits_q <= (bits_q & ~(write_hit ? write_clear_bits : '0))
              | (set_hit ? set_bits : '0)
              | (write_hit ? write_set_bits : '0);
    end

    assign bits[group] = bits_q;
    assign group_any[group] = |bits_q;
  end

  assign pending_any = |group_any;

  // Search
  assign read_group = search_next_q ? search_group_q : pointer_q[10:5];
  assign read_word = bits[read_group];
  assign above_pointer = ~((GROUP_BITS'(2) << pointer_q[4:0]) - GROUP_BITS'(1));
  assign search_word = search_next_q ? read_word : (read_word & above_pointer);
  assign search_found = |search_word;

  always_comb begin
    search_bit = '0;
    for (int index = GROUP_BITS - 1; index >= 0; index--) begin
      if (search_word[index]) begin
        search_bit = 5'(index);
      end
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      groups_above[group] = 6'(group) > pointer_q[10:5];
    end
  end

  // Next non-empty group after the pointer's, wrapping round to it
  assign groups_masked = group_any_q & groups_above;
  assign next_group_grant = (groups_masked != '0) ? first_group(groups_masked) : first_group(group_any_q);
  assign next_group_granted = group_any_q != '0;

  always_comb begin
    next_group = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (next_group_grant[group]) begin
        next_group = 6'(group);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_any_q <= '0;
      pointer_q <= '0;
      search_next_q <= 1'b0;
      search_group_q <= '0;
      candidate_valid_q <= 1'b0;
      candidate_sender_q <= '0;
    end else begin
      group_any_q <= group_any;

      if (take) begin
        pointer_q <= candidate_sender_q;
        candidate_valid_q <= 1'b0;
        search_next_q <= 1'b0;
      end else if (!candidate_valid_q && pending_any) begin
        if (search_found) begin
          candidate_valid_q <= 1'b1;
          candidate_sender_q <= {read_group, search_bit};
          search_next_q <= 1'b0;
        end else if (!search_next_q && next_group_granted) begin
          search_next_q <= 1'b1;
          search_group_q <= next_group;
        end else begin
          search_next_q <= 1'b0;
        end
      end
    end
  end

  assign candidate_valid = candidate_valid_q;
  assign candidate_sender = candidate_sender_q;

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

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(take && !candidate_valid_q)) else $error("admission without a candidate");
      assert (!(set_valid && write_valid && set_sender == write_sender)) else $error("two writes to one pending bit");
    end
  end
`endif

endmodule
