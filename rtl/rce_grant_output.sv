// Grant link output: queue of zero-size grants and the two-entry skid buffer.
module rce_grant_output (
  input  logic        clk,
  input  logic        rst,

  // Zero-size grants from a broadcast and from an eviction
  input  logic        zero_first_valid,
  input  logic [10:0] zero_first_sender,
  input  logic [15:0] zero_first_credit,
  input  logic        zero_second_valid,
  input  logic [10:0] zero_second_sender,
  input  logic [15:0] zero_second_credit,
  output logic        zero_room,

  // Picked grant
  output logic        pick_enable,
  input  logic        pick_valid,
  input  logic [31:0] pick_grant,

  // Grant link
  output logic        gnt_valid,
  input  logic        gnt_ready,
  output logic [63:0] gnt_data
);

  localparam int ZERO_DEPTH = 8;

  // The intake stops once two zero-size grants are queued. Up to four ops in
  // C1 to C4, the op issued in the same cycle, and one eviction can each still
  // add one, so eight entries never overflow.
  localparam int ZERO_ROOM_LIMIT = 1;

  logic [26:0] zero_queue_q [ZERO_DEPTH];
  logic [2:0]  zero_write_q;
  logic [2:0]  zero_read_q;
  logic [3:0]  zero_count_q;
  logic [3:0]  zero_count_next;
  logic        zero_room_q;
  logic        zero_pop;
  logic [2:0]  zero_second_slot;

  logic [31:0] skid_first_q;
  logic [31:0] skid_second_q;
  logic [1:0]  skid_count_q;
  logic [1:0]  skid_count_next;
  logic        skid_room_q;
  logic        skid_push;
  logic        skid_pop;
  logic [31:0] skid_input;

  // Zero-size grant queue
  assign zero_pop = (zero_count_q != 4'd0) & skid_room_q;
  assign zero_second_slot = zero_write_q + {2'd0, zero_first_valid};
  assign zero_count_next = zero_count_q + {3'd0, zero_first_valid} + {3'd0, zero_second_valid} - {3'd0, zero_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < ZERO_DEPTH; slot++) begin
        zero_queue_q[slot] <= '0;
      end
      zero_write_q <= '0;
      zero_read_q <= '0;
      zero_count_q <= '0;
      zero_room_q <= 1'b1;
    end else begin
      if (zero_first_valid) begin
        zero_queue_q[zero_write_q] <= {zero_first_sender, zero_first_credit};
      end
      if (zero_second_valid) begin
        zero_queue_q[zero_second_slot] <= {zero_second_sender, zero_second_credit};
      end
      zero_write_q <= zero_second_slot + {2'd0, zero_second_valid};
      if (zero_pop) begin
        zero_read_q <= zero_read_q + 3'd1;
      end
      zero_count_q <= zero_count_next;
      zero_room_q <= zero_count_next <= 4'(ZERO_ROOM_LIMIT);
    end
  end

  assign zero_room = zero_room_q;

  // Picks wait for the queue to drain
  assign pick_enable = skid_room_q & (zero_count_q == 4'd0);

  // Skid buffer
  assign skid_input = zero_pop ? {zero_queue_q[zero_read_q][26:16], 5'd0, zero_queue_q[zero_read_q][15:0]} : pick_grant;
  assign skid_push = zero_pop | pick_valid;
  assign skid_pop = gnt_valid & gnt_ready;
  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_first_q <= '0;
      skid_second_q <= '0;
      skid_count_q <= '0;
      skid_room_q <= 1'b1;
    end else begin
      if (skid_push && (skid_count_q == 2'd0 || (skid_count_q == 2'd1 && skid_pop))) begin
        skid_first_q <= skid_input;
      end else if (skid_pop) begin
        skid_first_q <= skid_second_q;
      end
      if (skid_push && skid_count_q == 2'd1 && !skid_pop) begin
        skid_second_q <= skid_input;
      end
      skid_count_q <= skid_count_next;
      skid_room_q <= skid_count_next != 2'd2;
    end
  end

  // Valid is low in every cycle of reset
  assign gnt_valid = (skid_count_q != 2'd0) & ~rst;
  assign gnt_data = {skid_first_q, 32'd0};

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
      assert (zero_count_next <= 4'(ZERO_DEPTH)) else $error("zero-size grant queue overflow");
      assert (!(skid_push && skid_count_q == 2'd2)) else $error("skid buffer overflow");
      assert (!(pick_valid && !pick_enable)) else $error("pick without room");
    end
  end
`endif

endmodule
