// Acknowledgment and read response builder.
// Responses are built at C5 and go straight into the two-entry output skid
// buffer, or through a four-entry queue behind it while the link is stalled.
// ack_room lets an op issue only when every response already on its way, and
// its own, has a place, so the pipeline behind C1 never stops.
module rce_ack_builder
  import rce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         c5_valid,
  input  op_t          c5_op,
  input  logic [15:0]  c5_sequence,
  input  logic [7:0]   c5_tag,
  input  logic [63:0]  c5_word,
  input  logic [63:0]  c5_map,
  input  logic         c5_duplicate,
  input  logic         c5_beyond,
  input  logic [3:0]   responses_in_flight,
  output logic         ack_room,

  output logic         ack_valid,
  input  logic         ack_ready,
  output logic [127:0] ack_data
);

  localparam int QUEUE_DEPTH = 4;

  response_t   built;
  logic        built_valid;

  // Queue
  response_t   entry [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic        queue_empty;
  logic        queue_push;
  logic        queue_pop;

  // Skid buffer
  response_t   offer;
  logic        offer_valid;
  logic        take;
  response_t   front;
  response_t   back;
  logic        front_valid;
  logic        back_valid;
  logic        front_enable;
  logic        front_clk;
  logic        back_clk;

  logic [3:0]  occupancy;

  // C5 build
  assign built_valid = c5_valid & has_response(c5_op);
  assign built.read = ~c5_op.data;
  assign built.sender = c5_op.data ? c5_op.sender : 11'd0;
  assign built.packet_sequence = c5_op.data ? c5_sequence : 16'd0;
  assign built.base = c5_op.data ? c5_word[15:0] : {8'd0, c5_tag};
  assign built.duplicate = c5_op.data & c5_duplicate;
  assign built.beyond = c5_op.data & c5_beyond;
  assign built.data = c5_op.config_state ? c5_word : c5_map;

  // Queue
  assign queue_empty = queue_count == 3'd0;
  assign offer_valid = ~queue_empty | built_valid;
  assign offer = queue_empty ? built : entry[read_pointer];
  assign take = offer_valid & ~back_valid;
  assign queue_pop = take & ~queue_empty;
  assign queue_push = built_valid & (~queue_empty | back_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      if (queue_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic      entry_clk;
    response_t stored;

    rce_clock_gate u_gate (
      .clk       (clk),
      .enable    ((queue_push & (write_pointer == 2'(i))) | rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= built;
    end

    assign entry[i] = stored;
  end

  // Output skid buffer: ack_ready reaches only the valid bits and the front gate
  assign front_enable = ~front_valid | ack_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      front_valid <= ~front_enable | back_valid | take;
      back_valid <= front_valid & ~ack_ready & (back_valid | take);
    end
  end

  rce_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (front_enable | rst),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  rce_clock_gate u_back_gate (
    .clk       (clk),
    .enable    (~back_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (back_clk)
  );

  always_ff @(posedge front_clk) begin
    front <= back_valid ? back : offer;
  end

  always_ff @(posedge back_clk) begin
    back <= offer;
  end

  assign ack_valid = front_valid & ~rst;

  always_comb begin
    ack_data = '0;
    ack_data[RSP_KIND_HI:RSP_KIND_LO] = front.read ? KIND_READ : KIND_ACK;
    ack_data[RSP_SENDER_HI:RSP_SENDER_LO] = front.sender;
    ack_data[RSP_SEQUENCE_HI:RSP_SEQUENCE_LO] = front.packet_sequence;
    ack_data[RSP_BASE_HI:RSP_BASE_LO] = front.base;
    ack_data[RSP_DUPLICATE] = front.duplicate;
    ack_data[RSP_BEYOND] = front.beyond;
    ack_data[RSP_DATA_HI:RSP_DATA_LO] = front.data;
  end

  // Room for the op at C1
  assign occupancy = {1'b0, queue_count} + {3'd0, front_valid} + {3'd0, back_valid}
                   + {3'd0, responses_in_flight[0]} + {3'd0, responses_in_flight[1]}
                   + {3'd0, responses_in_flight[2]} + {3'd0, responses_in_flight[3]};
  assign ack_room = occupancy <= 4'(QUEUE_DEPTH + 1);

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

  queue_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(queue_push && !queue_pop && (queue_count == 3'(QUEUE_DEPTH))));
`endif

endmodule
