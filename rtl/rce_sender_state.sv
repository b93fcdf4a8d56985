// Sender state banks, the op pipeline from C2 to C5 and the scheduler's port.
// Each op reads its sender's state word at C1, takes a younger value from the
// op two or three cycles ahead on the same sender (C3 and C2) or from the write
// buffer, updates it at C3 and C4, broadcasts the result to the grant scheduler
// at C4 and writes it back through the bank's write buffer at C5. Scheduler
// reads and write-backs share the bank ports and the buffers, and are accepted
// only while no header op of that sender is between its read and its write.
module rce_sender_state
  import rce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         sweeping,
  input  logic [7:0]   sweep_address,

  // C1 issue
  input  logic         issue,
  input  op_t          c1_op,
  input  logic [7:0]   c1_bank,
  input  logic [15:0]  c1_sequence,
  input  logic [15:0]  c1_first,
  input  logic [4:0]   c1_count,
  input  logic [7:0]   c1_tag,
  input  logic [63:0]  c1_data,
  output logic [7:0]   state_read_safe,

  // Pipeline towards the tracker and the acknowledgment builder
  output logic         c2_valid,
  output logic [7:0]   c2_bank,
  output logic         c2_tracker_far,
  output logic         c3_valid,
  output op_t          c3_op,
  output logic [15:0]  c3_first,
  output logic [4:0]   c3_count,
  output logic [63:0]  c3_data,
  output logic         c3_tracker_near,
  output logic [15:0]  c3_base,
  output logic         c4_valid,
  output op_t          c4_op,
  input  logic [6:0]   c4_trailing,
  input  logic [6:0]   c4_high,
  output logic         c5_valid,
  output op_t          c5_op,
  output logic [7:0]   c5_bank,
  output logic [15:0]  c5_sequence,
  output logic [7:0]   c5_tag,
  output logic [63:0]  c5_word,
  output logic [3:0]   responses_in_flight,

  // Broadcast to the grant scheduler
  output logic         bc_valid,
  output logic [1:0]   bc_kind,
  output logic [10:0]  bc_sender,
  output logic [15:0]  bc_base,
  output logic [15:0]  bc_consumed,
  output logic [3:0]   bc_limit,
  output logic [15:0]  bc_credit,
  output logic [11:0]  bc_demand,
  output logic         bc_adds,
  output logic [15:0]  bc_request_edge,

  // Scheduler ops
  input  logic         sop_valid,
  input  logic         sop_write,
  input  logic [10:0]  sop_sender,
  input  logic [63:0]  sop_wdata,
  output logic         sop_accept,
  output logic         sop_rvalid,
  output logic [63:0]  sop_rdata
);

  // Pipeline registers
  op_t          c2_op;
  logic [15:0]  c2_sequence;
  logic [15:0]  c3_sequence;
  logic [15:0]  c4_sequence;
  logic [15:0]  c2_first;
  logic [4:0]   c2_count;
  logic [7:0]   c2_tag;
  logic [7:0]   c3_tag;
  logic [7:0]   c4_tag;
  logic [63:0]  c2_data;
  logic         c2_state_far;
  logic         c2_state_near;
  logic         c3_state_near;
  logic         c2_tracker_near;
  logic         c2_clk;
  logic         c3_clk;
  logic         c4_clk;
  logic         c5_clk;

  // Word path
  state_word_t  state_select;
  state_word_t  c3_word;
  state_word_t  word;
  state_word_t  c4_word;
  state_word_t  next_word;
  logic [15:0]  c4_span;
  logic         c4_adds;
  logic [15:0]  c4_request_edge;
  logic [15:0]  want_difference;
  logic [11:0]  want;
  logic         adds;
  logic [11:0]  demand;
  logic [15:0]  new_base;
  logic [15:0]  new_consumed;

  // Banks
  logic [7:0]   header_read;
  logic [7:0]   header_push;
  logic [7:0]   sop_read;
  logic [7:0]   sop_push;
  logic [7:0]   full;
  logic [63:0]  bank_data [BANKS];

  // Scheduler port
  logic [7:0]   sop_bank;
  logic [7:0]   sop_read_bank;
  logic         sop_blocked;
  logic         port_taken;
  logic         push_taken;
  logic         bank_full;
  logic         sop_fits;

  // Same-sender ops ahead of the issuing op
  logic         match_c3;
  logic         match_c4;

  assign match_c3 = c3_valid & (c3_op.sender == c1_op.sender);
  assign match_c4 = c4_valid & (c4_op.sender == c1_op.sender);

  // Control pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
    end else begin
      c2_valid <= issue;
      c3_valid <= c2_valid;
      c4_valid <= c3_valid;
      c5_valid <= c4_valid;
    end
  end

  rce_clock_gate u_c2_gate (
    .clk       (clk),
    .enable    (issue | rst),
    .scan_en   (scan_en),
    .gated_clk (c2_clk)
  );

  rce_clock_gate u_c3_gate (
    .clk       (clk),
    .enable    (c2_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (c3_clk)
  );

  rce_clock_gate u_c4_gate (
    .clk       (clk),
    .enable    (c3_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (c4_clk)
  );

  rce_clock_gate u_c5_gate (
    .clk       (clk),
    .enable    (c4_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (c5_clk)
  );

  // C2
  always_ff @(posedge c2_clk) begin
    if (rst) begin
      c2_op <= '0;
      c2_bank <= '0;
      c2_state_near <= 1'b0;
      c2_state_far <= 1'b0;
      c2_tracker_near <= 1'b0;
      c2_tracker_far <= 1'b0;
    end else begin
      c2_op <= c1_op;
      c2_bank <= c1_bank;
      c2_state_near <= match_c3 & writes_state(c3_op);
      c2_state_far <= match_c4 & writes_state(c4_op);
      c2_tracker_near <= match_c3 & writes_tracker(c3_op);
      c2_tracker_far <= match_c4 & writes_tracker(c4_op);
    end
  end

  always_ff @(posedge c2_clk) begin
    c2_sequence <= c1_sequence;
    c2_first <= c1_first;
    c2_count <= c1_count;
    c2_tag <= c1_tag;
    c2_data <= c1_data;
  end

  always_comb begin
    state_select = '0;
    for (int b = 0; b < BANKS; b++) begin
      state_select = state_select | ({64{c2_bank[b]}} & bank_data[b]);
    end
  end

  // C3
  always_ff @(posedge c3_clk) begin
    if (rst) begin
      c3_op <= '0;
      c3_state_near <= 1'b0;
      c3_tracker_near <= 1'b0;
    end else begin
      c3_op <= c2_op;
      c3_state_near <= c2_state_near;
      c3_tracker_near <= c2_tracker_near;
    end
  end

  always_ff @(posedge c3_clk) begin
    c3_sequence <= c2_sequence;
    c3_first <= c2_first;
    c3_count <= c2_count;
    c3_tag <= c2_tag;
    c3_data <= c2_data;
    c3_word <= c2_state_far ? c5_word : state_select;
  end

  assign word = c3_state_near ? c5_word : c3_word;
  assign c3_base = word.base;

  // Request-to-send demand
  assign want_difference = c3_first - word.credit;
  assign want = want_difference[15] ? 12'd0 : ((|want_difference[14:12]) ? 12'hfff : want_difference[11:0]);
  assign adds = want > word.demand;
  assign demand = adds ? want : word.demand;

  always_comb begin
    next_word = word;
    if (c3_op.request) begin
      next_word.demand = demand;
    end
    if (c3_op.config_state & c3_op.config_write) begin
      next_word = c3_data;
    end
  end

  // C4
  always_ff @(posedge c4_clk) begin
    if (rst) begin
      c4_op <= '0;
      c4_adds <= 1'b0;
    end else begin
      c4_op <= c3_op;
      c4_adds <= adds;
    end
  end

  always_ff @(posedge c4_clk) begin
    c4_sequence <= c3_sequence;
    c4_tag <= c3_tag;
    c4_word <= next_word;
    c4_span <= word.consumed - word.base;
    c4_request_edge <= c3_first;
  end

  assign new_base = c4_word.base + {9'd0, c4_trailing};
  assign new_consumed = (c4_span >= {9'd0, c4_high}) ? c4_word.consumed : (c4_word.base + {9'd0, c4_high});

  assign bc_valid = c4_valid & uses_state(c4_op);
  assign bc_kind = c4_op.data ? BC_DATA : (c4_op.request ? BC_REQUEST : BC_CONFIG);
  assign bc_sender = c4_op.sender;
  assign bc_base = c4_op.data ? new_base : c4_word.base;
  assign bc_consumed = c4_op.data ? new_consumed : c4_word.consumed;
  assign bc_limit = c4_word.limit;
  assign bc_credit = c4_word.credit;
  assign bc_demand = c4_word.demand;
  assign bc_adds = c4_op.request & c4_adds;
  assign bc_request_edge = c4_request_edge;

  // C5; the word resets to zero, so the write buffers fill with zeros for the sweep
  always_ff @(posedge c5_clk) begin
    if (rst) begin
      c5_op <= '0;
      c5_bank <= '0;
    end else begin
      c5_op <= c4_op;
      c5_bank <= 8'b1 << c4_op.sender[2:0];
    end
  end

  always_ff @(posedge c5_clk) begin
    c5_sequence <= c4_sequence;
    c5_tag <= c4_tag;
  end

  always_ff @(posedge c5_clk) begin
    if (rst) begin
      c5_word <= '0;
    end else if (c4_op.data) begin
      c5_word <= {c4_word.limit, c4_word.demand, c4_word.credit, new_consumed, new_base};
    end else begin
      c5_word <= c4_word;
    end
  end

  assign responses_in_flight = {c5_valid & has_response(c5_op),
                                c4_valid & has_response(c4_op),
                                c3_valid & has_response(c3_op),
                                c2_valid & has_response(c2_op)};

  // Scheduler port
  assign sop_bank = 8'b1 << sop_sender[2:0];
  assign sop_blocked = (c2_valid & uses_state(c2_op) & (c2_op.sender == sop_sender))
                     | (c3_valid & uses_state(c3_op) & (c3_op.sender == sop_sender))
                     | (c4_valid & uses_state(c4_op) & (c4_op.sender == sop_sender))
                     | (c5_valid & uses_state(c5_op) & (c5_op.sender == sop_sender));

  assign header_read = {BANKS{issue & uses_state(c1_op)}} & c1_bank;
  assign header_push = {BANKS{c5_valid & writes_state(c5_op)}} & c5_bank;

  assign port_taken = |(header_read & sop_bank);
  assign push_taken = |(header_push & sop_bank);
  assign bank_full = |(full & sop_bank);
  assign sop_fits = sop_write ? (~push_taken & (~bank_full | ~port_taken)) : (~port_taken & ~(bank_full & push_taken));
  assign sop_accept = sop_valid & ~sweeping & ~sop_blocked & sop_fits;

  assign sop_read = {BANKS{sop_accept & ~sop_write}} & sop_bank;
  assign sop_push = {BANKS{sop_accept & sop_write}} & sop_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      sop_rvalid <= 1'b0;
    end else begin
      sop_rvalid <= sop_accept & ~sop_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sop_read_bank <= '0;
    end else if (sop_accept) begin
      sop_read_bank <= sop_bank;
    end
  end

  always_comb begin
    sop_rdata = '0;
    for (int b = 0; b < BANKS; b++) begin
      sop_rdata = sop_rdata | ({64{sop_read_bank[b]}} & bank_data[b]);
    end
  end

  // Banks: a read is refused only when the buffer is full and takes a write this cycle
  assign state_read_safe = ~(full & header_push);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        macro_enable;
    logic        macro_write;
    logic [7:0]  macro_address;
    logic [63:0] macro_write_data;
    logic [63:0] macro_read_data;

    rce_write_buffer u_buffer (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .sweeping         (sweeping),
      .sweep_address    (sweep_address),
      .read             (header_read[b] | sop_read[b]),
      .read_address     (sop_read[b] ? sop_sender[10:3] : c1_op.sender[10:3]),
      .read_data        (bank_data[b]),
      .push             (header_push[b] | sop_push[b]),
      .push_address     (sop_push[b] ? sop_sender[10:3] : c5_op.sender[10:3]),
      .push_data        (sop_push[b] ? sop_wdata : c5_word),
      .full             (full[b]),
      .macro_enable     (macro_enable),
      .macro_write      (macro_write),
      .macro_address    (macro_address),
      .macro_write_data (macro_write_data),
      .macro_read_data  (macro_read_data)
    );

    rce_sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (macro_enable),
      .write_enable (macro_write),
      .address      (macro_address),
      .write_data   (macro_write_data),
      .read_data    (macro_read_data)
    );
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

  header_after_header : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(issue && c2_valid && uses_state(c1_op) && uses_state(c2_op) && (c2_op.sender == c1_op.sender)));

  sop_one_push : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(|(header_push & sop_push)));
`endif

endmodule
