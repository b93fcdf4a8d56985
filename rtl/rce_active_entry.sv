// One entry of the active set. It holds a resident sender's state word and
// works out its own grant size and next state every cycle, so the scheduler's
// pick only selects. Its room is how far the credit edge may still move, the
// least of 4(L + 1) - (G - C) and 64 - (G - B) with signed differences, so a
// grant takes exactly its size off it. A
// broadcast that matches the entry marks it, and in the next cycle the
// scheduler works out the entry's new demand (request-to-send) or room (data,
// allocation) from its registers.
module rce_active_entry
  import rce_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Settings and time
  input  logic [4:0]  quantum,
  input  logic [15:0] now,
  input  logic [15:0] idle_deadline,
  input  logic [15:0] residency_deadline,
  input  logic        idle_immediate,
  input  logic        residency_immediate,
  input  logic        restart,
  input  logic        pending_any,

  // Allocation, also used to clear the word at reset
  input  logic        allocate,
  input  logic        allocate_refresh,
  input  logic [10:0] new_sender,
  input  state_word_t new_word,
  input  logic [15:0] new_room,

  // Broadcast
  input  logic [10:0] compare_sender,
  input  logic        bc_data,
  input  logic        bc_request,
  input  logic [15:0] bc_base,
  input  logic [15:0] bc_consumed,
  input  logic [3:0]  bc_limit,

  // Follow-up of the broadcast of the cycle before
  input  logic        followup_refresh,
  input  logic        followup_request,
  input  logic [15:0] refresh_room_held,
  input  logic [15:0] refresh_room_granted,
  input  logic [11:0] request_demand_held,
  input  logic        request_owed_held,
  input  logic [11:0] request_demand_granted,
  input  logic        request_owed_granted,

  // Pick and write-back
  input  logic        pick,
  input  logic        writeback_begin,
  input  logic        writeback_end,
  input  logic        release_entry,

  output logic        valid,
  output logic        match,
  output logic        touched,
  output logic        eligible,
  output logic        retire,
  output logic        expired,
  output logic        zero_owed,
  output logic [10:0] sender,
  output logic [4:0]  grant_size,
  output logic [15:0] grant_credit,
  output state_word_t word
);

  logic        valid_q;
  logic        frozen_q;
  logic        owed_q;
  logic        idle_expired_q;
  logic        residency_expired_q;
  logic        touched_q;
  logic [15:0] room_q;
  logic [10:0] sender_q;
  logic [15:0] base_q;
  logic [15:0] consumed_q;
  logic [3:0]  limit_q;
  logic [15:0] credit_q;
  logic [11:0] demand_q;
  logic [15:0] idle_deadline_q;
  logic [15:0] residency_deadline_q;

  logic        data_match;
  logic        request_followup;
  logic        refresh_followup;
  logic [4:0]  demand_cap;
  logic [4:0]  limit_cap;
  logic [4:0]  room_cap;
  logic [4:0]  size;

  logic        identity_clk;
  logic        window_clk;
  logic        credit_clk;
  logic        demand_clk;
  logic        idle_clk;
  logic        residency_clk;
  logic        status_clk;

  // Match against the broadcast sender, or the eviction sender when there is
  // no broadcast
  assign match = valid_q & (sender_q == compare_sender);
  assign data_match = match & bc_data;
  assign request_followup = touched_q & followup_request;
  assign refresh_followup = touched_q & followup_refresh;

  // Grant size: the least of demand, quantum, limit and room, each capped at
  // 16, from compares side by side and one select
  assign demand_cap = (demand_q[11:4] != 8'd0) ? 5'd16 : demand_q[4:0];
  assign limit_cap = (limit_q[3:2] != 2'd0) ? 5'd16 : {limit_q[1:0] + 3'd1, 2'b00};
  assign room_cap = (room_q[15:4] != 12'd0) ? 5'd16 : room_q[4:0];

  always_comb begin
    if ((demand_cap <= quantum) && (demand_cap <= limit_cap) && (demand_cap <= room_cap)) begin
      size = demand_cap;
    end else if ((quantum <= limit_cap) && (quantum <= room_cap)) begin
      size = quantum;
    end else if (limit_cap <= room_cap) begin
      size = limit_cap;
    end else begin
      size = room_cap;
    end
  end

  assign grant_size = size;
  assign grant_credit = credit_q + {11'd0, size};

  // Eligibility from registered values only
  assign eligible = valid_q & ~frozen_q & (((demand_q != 12'd0) & (room_q != 16'd0)) | owed_q);

  // Write-back requests
  assign retire = valid_q & ~frozen_q & (demand_q == 12'd0) & ~owed_q;
  assign expired = valid_q & ~frozen_q & pending_any
                 & (((idle_expired_q | idle_immediate) & ~eligible) | residency_expired_q | residency_immediate);

  // Clock gates
  rce_clock_gate u_identity_gate (
    .clk       (clk),
    .enable    (allocate),
    .scan_en   (scan_en),
    .gated_clk (identity_clk)
  );

  rce_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (allocate | data_match),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  rce_clock_gate u_credit_gate (
    .clk       (clk),
    .enable    (allocate | pick),
    .scan_en   (scan_en),
    .gated_clk (credit_clk)
  );

  rce_clock_gate u_demand_gate (
    .clk       (clk),
    .enable    (allocate | pick | request_followup),
    .scan_en   (scan_en),
    .gated_clk (demand_clk)
  );

  rce_clock_gate u_idle_gate (
    .clk       (clk),
    .enable    (allocate | restart | eligible),
    .scan_en   (scan_en),
    .gated_clk (idle_clk)
  );

  rce_clock_gate u_residency_gate (
    .clk       (clk),
    .enable    (allocate | restart),
    .scan_en   (scan_en),
    .gated_clk (residency_clk)
  );

  rce_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (rst | allocate | valid_q),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  // The word registers are cleared at reset through the allocation path, and
  // each gate opens only for the updates listed in its enable, so none of
  // them needs a hold path.

  // Sender
  always_ff @(posedge identity_clk) begin
    sender_q <= new_sender;
  end

  // Base, consumed edge and limit
  always_ff @(posedge window_clk) begin
    if (allocate) begin
      base_q <= new_word.base;
      consumed_q <= new_word.consumed;
      limit_q <= new_word.limit;
    end else begin
      base_q <= bc_base;
      consumed_q <= bc_consumed;
      limit_q <= bc_limit;
    end
  end

  // Credit edge
  always_ff @(posedge credit_clk) begin
    if (allocate) begin
      credit_q <= new_word.credit;
    end else begin
      credit_q <= grant_credit;
    end
  end

  // Demand
  always_ff @(posedge demand_clk) begin
    if (allocate) begin
      demand_q <= new_word.demand;
    end else if (request_followup) begin
      demand_q <= pick ? request_demand_granted : request_demand_held;
    end else begin
      demand_q <= demand_q - {7'd0, size};
    end
  end

  // Deadlines
  always_ff @(posedge idle_clk) begin
    idle_deadline_q <= idle_deadline;
  end

  always_ff @(posedge residency_clk) begin
    residency_deadline_q <= residency_deadline;
  end

  // Status and room
  always_ff @(posedge status_clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      frozen_q <= 1'b0;
      owed_q <= 1'b0;
      idle_expired_q <= 1'b0;
      residency_expired_q <= 1'b0;
      touched_q <= 1'b0;
      room_q <= '0;
    end else if (allocate) begin
      valid_q <= 1'b1;
      frozen_q <= 1'b0;
      owed_q <= 1'b0;
      idle_expired_q <= 1'b0;
      residency_expired_q <= 1'b0;
      touched_q <= allocate_refresh;
      room_q <= new_room;
    end else begin
      valid_q <= ~release_entry;
      frozen_q <= (frozen_q | writeback_begin) & ~writeback_end;

      if (request_followup) begin
        owed_q <= pick ? request_owed_granted : (owed_q | request_owed_held);
      end else if (pick) begin
        owed_q <= 1'b0;
      end

      idle_expired_q <= ~eligible & ~restart & (idle_expired_q | (now == idle_deadline_q));
      residency_expired_q <= ~restart & (residency_expired_q | (now == residency_deadline_q));

      touched_q <= match & (bc_data | bc_request);
      if (refresh_followup) begin
        room_q <= pick ? refresh_room_granted : refresh_room_held;
      end else if (pick) begin
        room_q <= room_q - {11'd0, size};
      end
    end
  end

  assign valid = valid_q;
  assign touched = touched_q;
  assign sender = sender_q;
  assign zero_owed = owed_q;
  assign word = '{limit: limit_q, demand: demand_q, credit: credit_q, consumed: consumed_q, base: base_q};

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
      assert (!(allocate && valid_q)) else $error("allocation into a valid entry");
      assert (!(pick && !eligible)) else $error("pick of an ineligible entry");
      assert (!(release_entry && !frozen_q)) else $error("release without a write-back");
      assert (!(writeback_begin && (frozen_q || writeback_end))) else $error("second write-back of one entry");
    end
  end
`endif

endmodule
