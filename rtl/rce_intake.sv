// Header intake, configuration registers and op issue.
// Descriptors land in a two-entry skid buffer (C0), are decoded into the C1
// register and leave C1 when nothing holds them: a scheduler hold on their
// sender or bank, the op just ahead on the same sender, a pending eviction, a
// write buffer or the response queue that could overflow. Register accesses and
// dropped descriptors are carried out at C1, in order with everything else.
// After a reset the intake runs the memory sweep and keeps hdr_ready low until
// it ends.
module rce_intake
  import rce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,

  output logic         sweeping,
  output logic [7:0]   sweep_address,

  output logic [4:0]   quantum,
  output logic [15:0]  idle_limit,
  output logic [15:0]  residency_limit,

  input  logic         zero_room,
  input  logic         hold_valid,
  input  logic [10:0]  hold_sender,
  input  logic         sop_starved,
  input  logic [2:0]   sop_bank,
  output logic         evict_req,
  output logic [10:0]  evict_sender,
  input  logic         evict_done,
  input  logic [7:0]   tracker_read_safe,
  input  logic [7:0]   state_read_safe,
  input  logic         ack_room,

  output logic         issue,
  output op_t          c1_op,
  output logic [7:0]   c1_bank,
  output logic [15:0]  c1_sequence,
  output logic [15:0]  c1_first,
  output logic [4:0]   c1_count,
  output logic [7:0]   c1_tag,
  output logic [63:0]  c1_data
);

  // Skid buffer
  logic         ready;
  logic         accept;
  logic         advance;
  logic         head_valid;
  logic         tail_valid;
  logic         head_load;
  logic         tail_load;
  logic         head_valid_next;
  logic         tail_valid_next;
  logic [127:0] head;
  logic [127:0] tail;
  logic         head_clk;
  logic         tail_clk;

  // C0 decode
  logic [1:0]   head_type;
  logic [15:0]  head_address;
  logic [4:0]   head_count;
  op_t          head_op;
  logic         head_bad;
  logic         head_memory;
  logic [5:0]   head_select;

  // C1
  logic         c1_valid;
  logic         c1_bad;
  logic [5:0]   c1_select;
  logic         c1_follows;
  logic [63:0]  c1_write_data;
  logic         c1_clk;
  logic         c1_dropped;
  logic         c1_disabled;
  logic         c1_memory;
  logic         c1_response;
  logic         hold_match;
  logic         starve_match;
  logic         bank_safe;
  logic         blocked;
  logic         leave;
  logic         follows;

  // Registers
  logic         enable;
  logic [31:0]  bad_desc_count;
  logic [31:0]  disabled_drop_count;
  logic [63:0]  register_value;

  // Reset sweep of every memory word
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hff) begin
        sweeping <= 1'b0;
      end
    end
  end

  // Skid buffer
  assign hdr_ready = ready & ~rst;
  assign accept = hdr_valid & hdr_ready;
  assign advance = head_valid & (~c1_valid | leave) & zero_room;

  assign head_load = (accept & (~head_valid | (advance & ~tail_valid))) | (advance & tail_valid);
  assign tail_load = accept & head_valid & ~advance;
  assign head_valid_next = (head_valid & ~advance) | tail_valid | accept;
  assign tail_valid_next = (tail_valid & ~advance) | tail_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ready <= ~sweeping & ~tail_valid_next;
    end
  end

  rce_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load | rst),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  rce_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load | rst),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (advance & tail_valid) ? tail : hdr_data;
  end

  always_ff @(posedge tail_clk) begin
    tail <= hdr_data;
  end

  // C0 decode
  assign head_type = head[HDR_TYPE_HI:HDR_TYPE_LO];
  assign head_address = head[HDR_SEQUENCE_HI:HDR_SEQUENCE_LO];
  assign head_count = head[HDR_COUNT_HI:HDR_COUNT_LO];

  always_comb begin
    head_op.data = head_type == TYPE_DATA;
    head_op.request = head_type == TYPE_REQUEST;
    head_op.config_state = (head_type == TYPE_CONFIG) & (head_address[15:12] == SPACE_STATE) & ~head_address[11];
    head_op.config_bitmap = (head_type == TYPE_CONFIG) & (head_address[15:12] == SPACE_BITMAP) & ~head_address[11];
    head_op.config_register = (head_type == TYPE_CONFIG) & ~head_op.config_state & ~head_op.config_bitmap;
    head_op.config_write = (head_type == TYPE_CONFIG) & head[HDR_WRITE];
    head_op.sender = (head_type == TYPE_CONFIG) ? head_address[10:0] : head[HDR_SENDER_HI:HDR_SENDER_LO];
  end

  assign head_bad = (head_type == TYPE_RESERVED) | (head_op.data & ((head_count == 5'd0) | (head_count > 5'd16)));
  assign head_memory = (uses_tracker(head_op) | uses_state(head_op)) & ~head_bad;

  assign head_select[0] = head_address == ADDR_CTRL;
  assign head_select[1] = head_address == ADDR_QUANTUM;
  assign head_select[2] = head_address == ADDR_IDLE_LIMIT;
  assign head_select[3] = head_address == ADDR_RESIDENCY_LIMIT;
  assign head_select[4] = head_address == ADDR_BAD_DESC_COUNT;
  assign head_select[5] = head_address == ADDR_DISABLED_DROP_COUNT;

  // Same sender as the op issuing ahead of it
  assign follows = c1_valid & c1_memory & head_memory & (head_op.sender == c1_op.sender);

  // C1 register
  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      c1_follows <= 1'b0;
    end else begin
      c1_valid <= advance | (c1_valid & ~leave);
      c1_follows <= advance & follows;
    end
  end

  rce_clock_gate u_c1_gate (
    .clk       (clk),
    .enable    (advance | rst),
    .scan_en   (scan_en),
    .gated_clk (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    if (rst) begin
      c1_op <= '0;
      c1_bad <= 1'b0;
      c1_select <= '0;
      c1_bank <= '0;
    end else begin
      c1_op <= head_op;
      c1_bad <= head_bad;
      c1_select <= head_select;
      c1_bank <= 8'b1 << head_op.sender[2:0];
    end
  end

  always_ff @(posedge c1_clk) begin
    c1_sequence <= head[HDR_SEQUENCE_HI:HDR_SEQUENCE_LO];
    c1_first <= head[HDR_FIRST_HI:HDR_FIRST_LO];
    c1_count <= head_count;
    c1_tag <= head[HDR_TAG_HI:HDR_TAG_LO];
    c1_write_data <= head[HDR_DATA_HI:HDR_DATA_LO];
  end

  // C1 holds
  assign c1_disabled = (c1_op.data | c1_op.request) & ~enable;
  assign c1_dropped = c1_bad | c1_disabled;
  assign c1_memory = (uses_tracker(c1_op) | uses_state(c1_op)) & ~c1_dropped;
  assign c1_response = has_response(c1_op) & ~c1_dropped;

  assign hold_match = hold_valid & (hold_sender == c1_op.sender);
  assign starve_match = sop_starved & c1_bank[sop_bank];
  assign bank_safe = (~uses_tracker(c1_op) | |(tracker_read_safe & c1_bank))
                   & (~uses_state(c1_op) | |(state_read_safe & c1_bank));

  assign blocked = (c1_memory & (hold_match | starve_match | c1_follows | (c1_op.config_state & ~evict_done) | ~bank_safe))
                 | (c1_response & ~ack_room);
  assign leave = c1_valid & ~blocked;
  assign issue = leave & (c1_memory | c1_response);

  assign evict_req = c1_valid & c1_op.config_state;
  assign evict_sender = c1_op.sender;

  // Registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      quantum <= QUANTUM_RESET;
      idle_limit <= IDLE_LIMIT_RESET;
      residency_limit <= RESIDENCY_LIMIT_RESET;
    end else if (leave & c1_op.config_register & c1_op.config_write) begin
      if (c1_select[0]) begin
        enable <= c1_write_data[0];
      end
      if (c1_select[1]) begin
        quantum <= c1_write_data[4:0];
      end
      if (c1_select[2]) begin
        idle_limit <= c1_write_data[15:0];
      end
      if (c1_select[3]) begin
        residency_limit <= c1_write_data[15:0];
      end
    end
  end

  // A malformed descriptor counts as bad only, whatever ENABLE is.
  always_ff @(posedge clk) begin
    if (rst) begin
      bad_desc_count <= '0;
      disabled_drop_count <= '0;
    end else if (leave) begin
      if (c1_bad) begin
        bad_desc_count <= bad_desc_count + 32'd1;
      end else if (c1_disabled) begin
        disabled_drop_count <= disabled_drop_count + 32'd1;
      end
    end
  end

  assign register_value = ({64{c1_select[0]}} & {63'd0, enable})
                        | ({64{c1_select[1]}} & {59'd0, quantum})
                        | ({64{c1_select[2]}} & {48'd0, idle_limit})
                        | ({64{c1_select[3]}} & {48'd0, residency_limit})
                        | ({64{c1_select[4]}} & {32'd0, bad_desc_count})
                        | ({64{c1_select[5]}} & {32'd0, disabled_drop_count});

  assign c1_data = (c1_op.config_register & ~c1_op.config_write) ? register_value : c1_write_data;

endmodule
