// Grant scheduler. Resident senders sit in an active set of ACTIVE_DEPTH
// entries, each of which precomputes its grant, and one eligible entry is
// picked round-robin per cycle into the grant link. Senders that find no free
// entry wait in a 2,048-bit pending set and are admitted by a read of their
// state word; entries leave by a write-back, one scheduler op at a time.
module rce_grant_sched
  import rce_pkg::*;
#(
  parameter int ACTIVE_DEPTH = ACTIVE_DEPTH_DEFAULT
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Settings
  input  logic [4:0]  quantum,
  input  logic [15:0] idle_limit,
  input  logic [15:0] residency_limit,

  // C4 broadcast
  input  logic        bc_valid,
  input  logic [1:0]  bc_kind,
  input  logic [10:0] bc_sender,
  input  logic [15:0] bc_base,
  input  logic [15:0] bc_consumed,
  input  logic [3:0]  bc_limit,
  input  logic [15:0] bc_credit,
  input  logic [11:0] bc_demand,
  input  logic        bc_adds,
  input  logic [15:0] bc_request_edge,
  output logic        zero_room,

  // Scheduler ops on the state banks
  output logic        sop_valid,
  output logic        sop_write,
  output logic [10:0] sop_sender,
  output logic [63:0] sop_wdata,
  input  logic        sop_accept,
  input  logic        sop_rvalid,
  input  logic [63:0] sop_rdata,
  output logic        sop_starved,
  output logic        hold_valid,
  output logic [10:0] hold_sender,

  // Eviction for configuration
  input  logic        evict_req,
  input  logic [10:0] evict_sender,
  output logic        evict_done,

  // Grant link
  output logic        gnt_valid,
  input  logic        gnt_ready,
  output logic [63:0] gnt_data
);

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_WAIT,
    OP_READ,
    OP_ADMIT
  } op_state_t;

  typedef enum logic [1:0] {
    KIND_RETIRE,
    KIND_RETURN,
    KIND_CONFIG
  } op_kind_t;

  function automatic logic [ACTIVE_DEPTH-1:0] first_one(input logic [ACTIVE_DEPTH-1:0] value);
    logic [ACTIVE_DEPTH-1:0] prefix;
    prefix = value;
    for (int span = 1; span < ACTIVE_DEPTH; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    return value & ~(prefix << 1);
  endfunction

  // Room of a state word, how far its credit edge may still move: the least of
  // 4(L + 1) - (G - C) and 64 - (G - B), each difference signed, and 0 when
  // both are negative. It reaches 32,768 + 64 records for an edge far behind
  // B and C, so it is held in 16 bits with no cap.
  function automatic logic [15:0] credit_room(input logic [15:0] base,
                                              input logic [15:0] consumed,
                                              input logic [3:0]  limit,
                                              input logic [15:0] credit);
    logic [15:0]        past_consumed;
    logic [15:0]        past_base;
    logic signed [16:0] limit_room;
    logic signed [16:0] window_room;
    logic signed [16:0] room;
    past_consumed = credit - consumed;
    past_base = credit - base;
    limit_room = $signed({10'd0, limit + 5'd1, 2'b00}) - $signed({past_consumed[15], past_consumed});
    window_room = 17'sd64 - $signed({past_base[15], past_base});
    room = (limit_room < window_room) ? limit_room : window_room;
    return room[16] ? 16'd0 : room[15:0];
  endfunction

  // Settings, registered for fan-out
  logic [4:0]  quantum_q;
  logic [15:0] idle_limit_q;
  logic [15:0] residency_limit_q;
  logic        restart_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      quantum_q <= QUANTUM_RESET;
      idle_limit_q <= IDLE_LIMIT_RESET;
      residency_limit_q <= RESIDENCY_LIMIT_RESET;
      restart_q <= 1'b0;
    end else begin
      quantum_q <= (quantum == 5'd0 || quantum > 5'd16) ? 5'd16 : quantum;
      idle_limit_q <= idle_limit;
      residency_limit_q <= residency_limit;
      restart_q <= (idle_limit != idle_limit_q) | (residency_limit != residency_limit_q);
    end
  end

  // Time and deadlines. An entry loads the idle deadline while it is
  // eligible and the residency deadline at allocation; both are loaded again
  // one cycle after either limit changes.
  logic [15:0] now_q;
  logic [15:0] idle_deadline;
  logic [15:0] residency_deadline;
  logic        idle_immediate;
  logic        residency_immediate;

  always_ff @(posedge clk) begin
    if (rst) begin
      now_q <= '0;
    end else begin
      now_q <= now_q + 16'd1;
    end
  end

  assign idle_deadline = now_q + idle_limit_q;
  assign residency_deadline = now_q + residency_limit_q;
  assign idle_immediate = idle_limit_q == 16'd0;
  assign residency_immediate = residency_limit_q == 16'd0;

  // Entry vectors
  logic [ACTIVE_DEPTH-1:0] valid_vector;
  logic [ACTIVE_DEPTH-1:0] match_vector;
  logic [ACTIVE_DEPTH-1:0] evict_match_vector;
  logic                    evict_resident;
  logic [ACTIVE_DEPTH-1:0] eligible_vector;
  logic [ACTIVE_DEPTH-1:0] retire_vector;
  logic [ACTIVE_DEPTH-1:0] expired_vector;
  logic [ACTIVE_DEPTH-1:0] owed_vector;
  logic [ACTIVE_DEPTH-1:0] allocate_vector;
  logic [ACTIVE_DEPTH-1:0] pick_vector;
  logic [ACTIVE_DEPTH-1:0] writeback_begin_vector;
  logic [ACTIVE_DEPTH-1:0] writeback_end_vector;
  logic [ACTIVE_DEPTH-1:0] release_vector;
  logic [10:0]             sender_array [ACTIVE_DEPTH];
  logic [4:0]              size_array [ACTIVE_DEPTH];
  logic [15:0]             grant_credit_array [ACTIVE_DEPTH];
  state_word_t             word_array [ACTIVE_DEPTH];

  // Broadcast decode
  logic        bc_data;
  logic        bc_request;
  logic        bc_config;
  logic        match_any;
  logic [10:0] compare_sender;

  assign bc_data = bc_valid & (bc_kind == BC_DATA);
  assign bc_request = bc_valid & (bc_kind == BC_REQUEST);
  assign bc_config = bc_valid & (bc_kind == BC_CONFIG);
  assign match_any = |match_vector;

  // The entries have one sender comparator. It serves the eviction only in
  // cycles without a broadcast; the pipeline stops behind the held
  // configuration op, so such cycles come within three cycles.
  assign compare_sender = bc_valid ? bc_sender : evict_sender;
  assign evict_match_vector = bc_valid ? '0 : match_vector;
  assign evict_resident = |evict_match_vector;

  // Follow-up of a broadcast on a resident sender, one cycle later: the
  // marked entry's credit edge, demand and size are selected, and its new
  // demand (request-to-send) or room (data, allocation) is worked out
  // from them, for both outcomes of the entry's pick in that cycle.
  logic [ACTIVE_DEPTH-1:0] touched_vector;
  logic                    followup_refresh_q;
  logic                    followup_request_q;
  logic [15:0]             request_edge_q;
  logic [15:0]             refresh_base_q;
  logic [15:0]             refresh_consumed_q;
  logic [3:0]              refresh_limit_q;
  logic [15:0]             touched_credit;
  logic [11:0]             touched_demand;
  logic [4:0]              touched_size;
  logic [15:0]             refresh_room_held;
  logic [15:0]             refresh_room_granted;
  logic [15:0]             request_gap;
  logic [15:0]             request_gap_granted;
  logic [14:0]             request_want;
  logic [11:0]             request_want_capped;
  logic                    request_wrapped;
  logic [11:0]             request_demand_held;
  logic                    request_owed_held;
  logic [11:0]             request_demand_granted;
  logic                    request_owed_granted;
  logic                    direct_allocate;

  always_ff @(posedge clk) begin
    if (rst) begin
      followup_refresh_q <= 1'b0;
      followup_request_q <= 1'b0;
      request_edge_q <= '0;
      refresh_base_q <= '0;
      refresh_consumed_q <= '0;
      refresh_limit_q <= '0;
    end else begin
      followup_refresh_q <= bc_data | direct_allocate;
      followup_request_q <= bc_request & match_any;
      request_edge_q <= bc_request_edge;
      refresh_base_q <= bc_base;
      refresh_consumed_q <= bc_consumed;
      refresh_limit_q <= bc_limit;
    end
  end

  always_comb begin
    touched_credit = '0;
    touched_demand = '0;
    touched_size = '0;
    for (int entry = 0; entry < ACTIVE_DEPTH; entry++) begin
      touched_credit = touched_credit | (touched_vector[entry] ? word_array[entry].credit : 16'd0);
      touched_demand = touched_demand | (touched_vector[entry] ? word_array[entry].demand : 12'd0);
      touched_size = touched_size | (touched_vector[entry] ? size_array[entry] : 5'd0);
    end
  end

  // Room from the new edges, and the same after a grant in this cycle
  assign refresh_room_held = credit_room(refresh_base_q, refresh_consumed_q, refresh_limit_q, touched_credit);
  assign refresh_room_granted = credit_room(refresh_base_q, refresh_consumed_q, refresh_limit_q,
                                            touched_credit + {11'd0, touched_size});

  // Not picked: new demand max(D, want); nothing added owes a zero-size grant
  assign request_gap = request_edge_q - touched_credit;
  assign request_gap_granted = request_gap - {11'd0, touched_size};
  assign request_want = request_gap[15] ? 15'd0 : request_gap[14:0];
  assign request_want_capped = (request_want > 15'd4095) ? 12'd4095 : request_want[11:0];
  assign request_wrapped = request_gap[15] & ~request_gap_granted[15];
  assign request_owed_held = request_want_capped <= touched_demand;
  assign request_demand_held = request_owed_held ? touched_demand : request_want_capped;

  // Picked: the same against G + size and D - size
  always_comb begin
    if (request_wrapped) begin
      request_owed_granted = 1'b0;
    end else if (touched_size == 5'd0) begin
      request_owed_granted = request_owed_held;
    end else begin
      request_owed_granted = request_want <= {3'd0, touched_demand};
    end
  end

  assign request_demand_granted = request_owed_granted ? (touched_demand - {7'd0, touched_size})
                                : ((request_gap_granted[14:12] != 3'd0) ? 12'd4095 : request_gap_granted[11:0]);

  // Op registers
  op_state_t               op_state_q;
  op_kind_t                op_kind_q;
  logic                    last_admit_q;
  logic                    op_write_q;
  logic [10:0]             op_sender_q;
  logic [ACTIVE_DEPTH-1:0] op_entry_q;
  logic [3:0]              op_wait_q;

  // Pending set and allocation
  logic                    pending_any;
  logic                    pending_any_q;
  logic                    candidate_valid;
  logic [10:0]             candidate_sender;
  logic [ACTIVE_DEPTH-1:0] first_free;
  logic                    free_any;
  logic                    admission_busy;
  logic                    new_sender;
  logic                    evict_guarded;
  logic                    admitted;
  logic                    admit_allocate;
  logic [10:0]             allocate_sender;
  state_word_t             allocate_word;
  logic                    pending_set_valid;
  logic                    pending_write_valid;
  state_word_t             read_word_q;
  logic [15:0]             admission_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_word_q <= '0;
    end else if (sop_rvalid) begin
      read_word_q <= sop_rdata;
    end
  end

  assign admission_room = credit_room(read_word_q.base, read_word_q.consumed, read_word_q.limit, read_word_q.credit);
  assign first_free = first_one(~valid_vector);
  assign free_any = ~&valid_vector;
  assign admission_busy = (op_state_q != OP_IDLE) & ~op_write_q;

  // New demand from a sender that is not resident
  assign new_sender = bc_request & ~match_any & bc_adds & (bc_demand != 12'd0);
  assign direct_allocate = new_sender & ~pending_any & ~admission_busy & free_any & ~evict_guarded;

  // Admission, one cycle after the read data
  assign admitted = op_state_q == OP_ADMIT;
  assign admit_allocate = admitted & (read_word_q.demand != 12'd0);

  // Reset clears every entry's word through the allocation path
  always_comb begin
    if (rst) begin
      allocate_vector = '1;
      allocate_sender = '0;
      allocate_word = '0;
    end else begin
      allocate_vector = (direct_allocate | admit_allocate) ? first_free : '0;
      allocate_sender = admitted ? op_sender_q : bc_sender;
      allocate_word = admitted ? read_word_q
                    : '{limit: bc_limit, demand: bc_demand, credit: bc_credit, consumed: bc_consumed, base: bc_base};
    end
  end

  // Active set
  logic [ACTIVE_DEPTH-1:0] pick_grant;
  logic                    pick_granted;
  logic [ACTIVE_DEPTH-1:0] pick_next_above;
  logic [ACTIVE_DEPTH-1:0] pick_above_q;
  logic                    pick_enable;
  logic                    pick_valid;
  logic [31:0]             pick_data;

  for (genvar entry = 0; entry < ACTIVE_DEPTH; entry++) begin : g_entry
    rce_active_entry u_entry (
      .clk                    (clk),
      .rst                    (rst),
      .scan_en                (scan_en),
      .quantum                (quantum_q),
      .now                    (now_q),
      .idle_deadline          (idle_deadline),
      .residency_deadline     (residency_deadline),
      .idle_immediate         (idle_immediate),
      .residency_immediate    (residency_immediate),
      .restart                (restart_q),
      .pending_any            (pending_any_q),
      .allocate               (allocate_vector[entry]),
      .allocate_refresh       (~admitted),
      .new_sender             (allocate_sender),
      .new_word               (allocate_word),
      .new_room               (admitted ? admission_room : 16'd0),
      .compare_sender         (compare_sender),
      .bc_data                (bc_data),
      .bc_request             (bc_request),
      .bc_base                (bc_base),
      .bc_consumed            (bc_consumed),
      .bc_limit               (bc_limit),
      .followup_refresh       (followup_refresh_q),
      .followup_request       (followup_request_q),
      .refresh_room_held      (refresh_room_held),
      .refresh_room_granted   (refresh_room_granted),
      .request_demand_held    (request_demand_held),
      .request_owed_held      (request_owed_held),
      .request_demand_granted (request_demand_granted),
      .request_owed_granted   (request_owed_granted),
      .pick                   (pick_vector[entry]),
      .writeback_begin        (writeback_begin_vector[entry]),
      .writeback_end          (writeback_end_vector[entry]),
      .release_entry          (release_vector[entry]),
      .valid                  (valid_vector[entry]),
      .match                  (match_vector[entry]),
      .touched                (touched_vector[entry]),
      .eligible               (eligible_vector[entry]),
      .retire                 (retire_vector[entry]),
      .expired                (expired_vector[entry]),
      .zero_owed              (owed_vector[entry]),
      .sender                 (sender_array[entry]),
      .grant_size             (size_array[entry]),
      .grant_credit           (grant_credit_array[entry]),
      .word                   (word_array[entry])
    );
  end

  // Pick
  rce_round_robin #(
    .WIDTH (ACTIVE_DEPTH)
  ) u_pick (
    .request    (eligible_vector),
    .above      (pick_above_q),
    .grant      (pick_grant),
    .granted    (pick_granted),
    .next_above (pick_next_above)
  );

  assign pick_valid = pick_granted & pick_enable;
  assign pick_vector = pick_enable ? pick_grant : '0;

  always_comb begin
    pick_data = '0;
    for (int entry = 0; entry < ACTIVE_DEPTH; entry++) begin
      pick_data = pick_data | (pick_grant[entry] ? {sender_array[entry], size_array[entry], grant_credit_array[entry]} : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_above_q <= '0;
    end else if (pick_valid) begin
      pick_above_q <= pick_next_above;
    end
  end

  // Write-back candidates
  logic                    zero_room_internal;
  logic [ACTIVE_DEPTH-1:0] writeback_request;
  logic [ACTIVE_DEPTH-1:0] writeback_grant;
  logic                    writeback_granted;
  logic [ACTIVE_DEPTH-1:0] writeback_next_above;
  logic [ACTIVE_DEPTH-1:0] writeback_above_q;
  logic                    writeback_retire;
  logic [10:0]             writeback_sender;

  // An eviction can owe a zero-size grant, so it needs queue room
  assign writeback_request = retire_vector | (zero_room_internal ? expired_vector : '0);

  rce_round_robin #(
    .WIDTH (ACTIVE_DEPTH)
  ) u_writeback_pick (
    .request    (writeback_request),
    .above      (writeback_above_q),
    .grant      (writeback_grant),
    .granted    (writeback_granted),
    .next_above (writeback_next_above)
  );

  always_comb begin
    writeback_retire = 1'b0;
    writeback_sender = '0;
    for (int entry = 0; entry < ACTIVE_DEPTH; entry++) begin
      writeback_retire = writeback_retire | (writeback_grant[entry] & retire_vector[entry]);
      writeback_sender = writeback_sender | (writeback_grant[entry] ? sender_array[entry] : 11'd0);
    end
  end

  // Op selection. A configuration eviction goes first, because the held
  // configuration op stops every header behind it; it cannot shut the others
  // out, since each one takes a sender out of the active set and the next
  // configuration op must first reach C1. Write-backs and admissions take
  // turns when both wait.
  logic        config_request;
  logic        admit_request;
  logic        select_config;
  logic        select_writeback;
  logic        select_admit;

  logic        op_ending;
  logic        op_free;

  // The next op may be chosen in the cycle in which a write-back is accepted
  // or an admission allocates, but not another admission then, because the
  // entry being allocated still counts as free
  assign op_ending = ((op_state_q == OP_WAIT) & sop_accept & op_write_q) | (op_state_q == OP_ADMIT);
  assign op_free = (op_state_q == OP_IDLE) | op_ending;
  assign config_request = evict_req & ((evict_match_vector & ~op_entry_q) != '0) & zero_room_internal;
  assign admit_request = candidate_valid & free_any & (op_state_q != OP_ADMIT);

  always_comb begin
    select_config = 1'b0;
    select_writeback = 1'b0;
    select_admit = 1'b0;
    if (op_free) begin
      if (config_request) begin
        select_config = 1'b1;
      end else if (writeback_granted && (!admit_request || last_admit_q)) begin
        select_writeback = 1'b1;
      end else begin
        select_admit = admit_request;
      end
    end
  end

  assign writeback_begin_vector = select_config ? evict_match_vector : (select_writeback ? writeback_grant : '0);

  // Write-back outcome
  state_word_t selected_word;
  logic        selected_owed;
  logic        accept_write;
  logic        writeback_free;

  always_comb begin
    selected_word = '0;
    selected_owed = 1'b0;
    for (int entry = 0; entry < ACTIVE_DEPTH; entry++) begin
      selected_word = selected_word | (op_entry_q[entry] ? word_array[entry] : '0);
      selected_owed = selected_owed | (op_entry_q[entry] & owed_vector[entry]);
    end
  end

  // A retirement is cancelled when demand or an owed grant came back
  assign accept_write = (op_state_q == OP_WAIT) & sop_accept & op_write_q;
  assign writeback_free = (op_kind_q != KIND_RETIRE) | ((selected_word.demand == 12'd0) & ~selected_owed);
  assign writeback_end_vector = accept_write ? op_entry_q : '0;
  assign release_vector = (accept_write & writeback_free) ? op_entry_q : '0;

  // Op state
  always_ff @(posedge clk) begin
    if (rst) begin
      op_state_q <= OP_IDLE;
      op_kind_q <= KIND_RETIRE;
      last_admit_q <= 1'b0;
      op_write_q <= 1'b0;
      op_sender_q <= '0;
      op_entry_q <= '0;
      op_wait_q <= '0;
      writeback_above_q <= '0;
    end else begin
      if (select_config) begin
        op_state_q <= OP_WAIT;
        op_kind_q <= KIND_CONFIG;
        op_write_q <= 1'b1;
        op_sender_q <= evict_sender;
        op_entry_q <= evict_match_vector;
        op_wait_q <= '0;
      end else if (select_writeback) begin
        op_state_q <= OP_WAIT;
        op_kind_q <= writeback_retire ? KIND_RETIRE : KIND_RETURN;
        last_admit_q <= 1'b0;
        op_write_q <= 1'b1;
        op_sender_q <= writeback_sender;
        op_entry_q <= writeback_grant;
        op_wait_q <= '0;
        writeback_above_q <= writeback_next_above;
      end else if (select_admit) begin
        op_state_q <= OP_WAIT;
        last_admit_q <= 1'b1;
        op_write_q <= 1'b0;
        op_sender_q <= candidate_sender;
        op_entry_q <= '0;
        op_wait_q <= '0;
      end else if (op_ending) begin
        op_state_q <= OP_IDLE;
        op_entry_q <= '0;
      end else if (op_state_q == OP_WAIT) begin
        if (sop_accept) begin
          op_state_q <= OP_READ;
        end else if (!op_wait_q[3]) begin
          op_wait_q <= op_wait_q + 4'd1;
        end
      end else if (op_state_q == OP_READ && sop_rvalid) begin
        op_state_q <= OP_ADMIT;
      end
    end
  end

  assign sop_valid = op_state_q == OP_WAIT;
  assign sop_write = op_write_q;
  assign sop_sender = op_sender_q;
  assign sop_wdata = selected_word;
  assign sop_starved = (op_state_q == OP_WAIT) & op_wait_q[3];
  assign hold_valid = op_state_q != OP_IDLE;
  assign hold_sender = op_sender_q;

  // Pending set
  assign pending_set_valid = (new_sender & ~direct_allocate) | (bc_config & ~match_any & (bc_demand != 12'd0));
  assign pending_write_valid = admitted | (accept_write & writeback_free & (op_kind_q == KIND_RETURN) & (selected_word.demand != 12'd0));

  rce_pending_set u_pending (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .set_valid        (pending_set_valid),
    .set_sender       (bc_sender),
    .write_valid      (pending_write_valid),
    .write_sender     (op_sender_q),
    .write_value      (~admitted),
    .take             (admitted),
    .pending_any      (pending_any),
    .candidate_valid  (candidate_valid),
    .candidate_sender (candidate_sender)
  );

  // Eviction for configuration. Done is given one cycle after the sender is
  // seen to be neither resident nor in an op. Header ops ahead of the held
  // configuration op may still broadcast a request-to-send for the sender up
  // to two cycles after done, so until then such a request sets the pending
  // bit instead of allocating an entry.
  logic        evict_clear;
  logic        evict_done_q;
  logic [1:0]  evict_guard_q;
  logic [10:0] evict_guard_sender_q;

  assign evict_clear = evict_req
                     & ~bc_valid
                     & ~evict_resident
                     & ~((op_state_q != OP_IDLE) & (op_sender_q == evict_sender))
                     & ~(select_admit & (candidate_sender == evict_sender));

  assign evict_guarded = (evict_req & (bc_sender == evict_sender))
                       | ((evict_guard_q != 2'd0) & (bc_sender == evict_guard_sender_q));

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_done_q <= 1'b0;
      evict_guard_q <= '0;
      evict_guard_sender_q <= '0;
    end else begin
      evict_done_q <= evict_clear & ~evict_done_q;
      if (evict_clear && !evict_done_q) begin
        evict_guard_q <= 2'd3;
        evict_guard_sender_q <= evict_sender;
      end else if (evict_guard_q != 2'd0) begin
        evict_guard_q <= evict_guard_q - 2'd1;
      end
    end
  end

  assign evict_done = evict_done_q;

  // Grant link
  rce_grant_output u_output (
    .clk                (clk),
    .rst                (rst),
    .zero_first_valid   (bc_request & ~match_any & ~bc_adds),
    .zero_first_sender  (bc_sender),
    .zero_first_credit  (bc_credit),
    .zero_second_valid  (accept_write & writeback_free & (op_kind_q != KIND_RETIRE) & selected_owed),
    .zero_second_sender (op_sender_q),
    .zero_second_credit (selected_word.credit),
    .zero_room          (zero_room_internal),
    .pick_enable        (pick_enable),
    .pick_valid         (pick_valid),
    .pick_grant         (pick_data),
    .gnt_valid          (gnt_valid),
    .gnt_ready          (gnt_ready),
    .gnt_data           (gnt_data)
  );

  assign zero_room = zero_room_internal;

  // Registered for the entries' eviction requests, which may start a cycle
  // after a sender becomes pending
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_any_q <= 1'b0;
    end else begin
      pending_any_q <= pending_any;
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

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(bc_config && match_any)) else $error("configuration broadcast for a resident sender");
      assert ((match_vector & (match_vector - 1'b1)) == '0) else $error("sender resident in two entries");
      assert (!(sop_accept && !sop_valid)) else $error("accept without a scheduler op");
      assert (!(sop_rvalid && op_state_q != OP_READ)) else $error("read data without an admission read");
      assert (!(accept_write && bc_valid && bc_sender == op_sender_q)) else $error("broadcast in the write-back accept cycle");
      assert (!(admitted && bc_valid && bc_sender == op_sender_q)) else $error("broadcast in the admission cycle");
      assert (!(admit_allocate && !free_any)) else $error("admission without a free entry");
    end
  end
`endif

endmodule
