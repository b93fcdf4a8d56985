// Clock-gate activity of rce under every run of rce_tb, on the RTL only
module rce_gate_tb;
  import rce_ref_pkg::*;

  localparam int ENTRIES = 32;
  localparam int GROUPS = 64;
  localparam int BANKS = 8;
  localparam int QUEUE = 4;
  localparam int GATES = 336;
  localparam int REPORTED = 4;

  // Rules, each reported on its own
  localparam int R_PHASE = 0;
  localparam int R_PIPELINE = 1;
  localparam int R_WRITES = 2;
  localparam int R_SCHEDULER = 3;
  localparam int R_LINK = 4;
  localparam int R_QUIET = 5;
  localparam int RULES = 6;

  // Gate numbers
  localparam int G_HEAD = 0;
  localparam int G_TAIL = 1;
  localparam int G_C1 = 2;
  localparam int G_STATE_C2 = 3;
  localparam int G_TRACKER_C3 = 7;
  localparam int G_QUEUE = 10;
  localparam int G_FRONT = 14;
  localparam int G_BACK = 15;
  localparam int G_TRACKER_BUFFER = 16;
  localparam int G_STATE_BUFFER = 32;
  localparam int G_GROUP = 48;
  localparam int G_ENTRY = 112;

  // Gates of one active-set entry, in the order of G_ENTRY + 7 x entry + k
  localparam int E_IDENTITY = 0;
  localparam int E_WINDOW = 1;
  localparam int E_CREDIT = 2;
  localparam int E_DEMAND = 3;
  localparam int E_IDLE = 4;
  localparam int E_RESIDENCY = 5;
  localparam int E_STATUS = 6;

  rce_tb bench ();

  // Gated clocks, found by their place in the design
  logic [GATES-1:0] gated;
  logic [ENTRIES-1:0] entry_valid;
  logic [10:0] entry_sender [ENTRIES];

  assign gated[G_HEAD] = bench.dut.u_intake.head_clk;
  assign gated[G_TAIL] = bench.dut.u_intake.tail_clk;
  assign gated[G_C1] = bench.dut.u_intake.c1_clk;
  assign gated[G_STATE_C2] = bench.dut.u_sender_state.c2_clk;
  assign gated[G_STATE_C2 + 1] = bench.dut.u_sender_state.c3_clk;
  assign gated[G_STATE_C2 + 2] = bench.dut.u_sender_state.c4_clk;
  assign gated[G_STATE_C2 + 3] = bench.dut.u_sender_state.c5_clk;
  assign gated[G_TRACKER_C3] = bench.dut.u_tracker.c3_clk;
  assign gated[G_TRACKER_C3 + 1] = bench.dut.u_tracker.c4_clk;
  assign gated[G_TRACKER_C3 + 2] = bench.dut.u_tracker.c5_clk;
  assign gated[G_FRONT] = bench.dut.u_ack_builder.front_clk;
  assign gated[G_BACK] = bench.dut.u_ack_builder.back_clk;

  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    assign gated[G_QUEUE + i] = bench.dut.u_ack_builder.g_entry[i].entry_clk;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign gated[G_TRACKER_BUFFER + 2 * b] = bench.dut.u_tracker.g_bank[b].u_buffer.g_entry[0].entry_clk;
    assign gated[G_TRACKER_BUFFER + 2 * b + 1] = bench.dut.u_tracker.g_bank[b].u_buffer.g_entry[1].entry_clk;
    assign gated[G_STATE_BUFFER + 2 * b] = bench.dut.u_sender_state.g_bank[b].u_buffer.g_entry[0].entry_clk;
    assign gated[G_STATE_BUFFER + 2 * b + 1] = bench.dut.u_sender_state.g_bank[b].u_buffer.g_entry[1].entry_clk;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign gated[G_GROUP + g] = bench.dut.u_grant_sched.u_pending.g_group[g].group_clk;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign gated[G_ENTRY + 7 * e + E_IDENTITY] = bench.dut.u_grant_sched.g_entry[e].u_entry.identity_clk;
    assign gated[G_ENTRY + 7 * e + E_WINDOW] = bench.dut.u_grant_sched.g_entry[e].u_entry.window_clk;
    assign gated[G_ENTRY + 7 * e + E_CREDIT] = bench.dut.u_grant_sched.g_entry[e].u_entry.credit_clk;
    assign gated[G_ENTRY + 7 * e + E_DEMAND] = bench.dut.u_grant_sched.g_entry[e].u_entry.demand_clk;
    assign gated[G_ENTRY + 7 * e + E_IDLE] = bench.dut.u_grant_sched.g_entry[e].u_entry.idle_clk;
    assign gated[G_ENTRY + 7 * e + E_RESIDENCY] = bench.dut.u_grant_sched.g_entry[e].u_entry.residency_clk;
    assign gated[G_ENTRY + 7 * e + E_STATUS] = bench.dut.u_grant_sched.g_entry[e].u_entry.status_clk;
    assign entry_valid[e] = bench.dut.u_grant_sched.g_entry[e].u_entry.valid_q;
    assign entry_sender[e] = bench.dut.u_grant_sched.g_entry[e].u_entry.sender_q;
  end

  // Names for the reports
  function automatic string gate_name(int i);
    string stages [7];
    string entry_gates [7];
    stages = '{"intake head", "intake tail", "intake C1", "state C2", "state C3", "state C4", "state C5"};
    entry_gates = '{"identity", "window", "credit", "demand", "idle", "residency", "status"};
    if (i < G_TRACKER_C3)
      return stages[i];
    if (i < G_QUEUE)
      return $sformatf("tracker C%0d", i - G_TRACKER_C3 + 3);
    if (i < G_FRONT)
      return $sformatf("response queue entry %0d", i - G_QUEUE);
    if (i == G_FRONT)
      return "response front";
    if (i == G_BACK)
      return "response back";
    if (i < G_STATE_BUFFER)
      return $sformatf("tracker bank %0d buffer entry %0d", (i - G_TRACKER_BUFFER) / 2, (i - G_TRACKER_BUFFER) % 2);
    if (i < G_GROUP)
      return $sformatf("state bank %0d buffer entry %0d", (i - G_STATE_BUFFER) / 2, (i - G_STATE_BUFFER) % 2);
    if (i < G_ENTRY)
      return $sformatf("pending group %0d", i - G_GROUP);
    return $sformatf("entry %0d %s", (i - G_ENTRY) / 7, entry_gates[(i - G_ENTRY) % 7]);
  endfunction

  // Rising edges of each gated clock. A gated clock rises only with core_clk.
  int  pulses [GATES];
  int  broken [RULES];
  int  checked_edges;
  int  quiet_edges;
  int  total_pulses;

  function automatic string rule_name(int rule);
    string names [RULES];
    names = '{"phase", "pipeline", "writes", "scheduler", "link", "idle"};
    return names[rule];
  endfunction

  function automatic void violation(int rule, string text);
    broken[rule]++;
    bench.errors++;
    if (broken[rule] <= REPORTED)
      $display("GATE ERROR %s rule, edge %0d: %s", rule_name(rule), bench.cycle, text);
  endfunction

  for (genvar i = 0; i < GATES; i++) begin : g_probe
    initial
      pulses[i] = 0;

    always @(posedge gated[i]) begin
      pulses[i]++;
      if ($time > 0 && bench.core_clk !== 1'b1)
        violation(R_PHASE, $sformatf("%s rose while core_clk was %b", gate_name(i), bench.core_clk));
    end
  end

  // Descriptor as the gates see it
  typedef struct {
    bit        issues;
    bit        response;
    bit        data;
    bit        request;
    bit        config_state;
    bit        writes_tracker;
    bit        writes_state;
    bit        limit_change;
    bit [10:0] sender;
  } op_view_t;

  typedef struct {
    bit       valid;
    op_view_t op;
  } slot_t;

  // Register values as the descriptors leave them, for ENABLE and the limits
  bit        enable;
  bit [15:0] idle_limit;
  bit [15:0] residency_limit;
  bit        touched_group [GROUPS];

  function automatic op_view_t view_of(bit [127:0] d);
    op_view_t v;
    bit [1:0] kind;
    bit [15:0] address;
    bit write;
    bit bad;
    bit bitmap;
    bit register;
    kind = d[127:126];
    address = d[111:96];
    write = d[72];
    v = '{default: 0};
    v.sender = d[125:115];
    bad = kind == TYPE_RESERVED || (kind == TYPE_DATA && (d[79:75] == 0 || d[79:75] > 16));
    if (kind == TYPE_CONFIG) begin
      v.sender = address[10:0];
      v.config_state = address[15:11] == 5'b00010;
      bitmap = address[15:11] == 5'b00100;
      register = !v.config_state && !bitmap;
      v.issues = !(register && write);
      v.response = !write;
      v.writes_tracker = bitmap && write;
      v.writes_state = v.config_state && write;
      if (write && address == ADDR_CTRL)
        enable = d[0];
      if (write && address == ADDR_IDLE_LIMIT) begin
        v.limit_change = d[15:0] != idle_limit;
        idle_limit = d[15:0];
      end
      if (write && address == ADDR_RESIDENCY_LIMIT) begin
        v.limit_change = d[15:0] != residency_limit;
        residency_limit = d[15:0];
      end
      if (v.config_state)
        touched_group[v.sender[10:5]] = 1'b1;
    end else if (!bad && enable) begin
      v.data = kind == TYPE_DATA;
      v.request = kind == TYPE_RTS;
      v.issues = 1'b1;
      v.response = v.data;
      v.writes_tracker = v.data;
      v.writes_state = 1'b1;
      if (v.request)
        touched_group[v.sender[10:5]] = 1'b1;
    end
    return v;
  endfunction

  // Pipeline as the gates must load it: C0 holds up to two descriptors, C1 one,
  // and an op that leaves C1 is in C2 to C5 on the next four edges
  op_view_t  c0 [$];
  slot_t     c1;
  bit        c1_issued;
  slot_t     issuing;
  slot_t     stage [2:5];
  slot_t     c4_entered [1:2];
  int        restart_from;
  int        restart_until;
  bit        tracker_pointer [BANKS];
  bit        state_pointer [BANKS];
  int        queue_pointer;
  bit        resident [ENTRIES];
  bit [10:0] pick_sender [$];

  // Port values for the coming edge, sampled in the cycle before it
  bit         next_accept;
  bit [127:0] next_header;
  bit         next_grant;
  bit [63:0]  next_grant_data;
  bit         next_ack_stalled;
  bit         next_ack_valid;
  logic [ENTRIES-1:0] valid_before;
  logic [10:0] sender_before [ENTRIES];
  int          seen [GATES];
  bit          pulsed [GATES];

  function automatic void flush();
    c0.delete();
    c1.valid = 1'b0;
    c1_issued = 1'b0;
    for (int k = 2; k <= 5; k++)
      stage[k].valid = 1'b0;
    c4_entered[1].valid = 1'b0;
    c4_entered[2].valid = 1'b0;
    restart_from = -1;
    restart_until = -1;
    for (int b = 0; b < BANKS; b++) begin
      tracker_pointer[b] = 1'b0;
      state_pointer[b] = 1'b0;
    end
    queue_pointer = 0;
    for (int e = 0; e < ENTRIES; e++)
      resident[e] = 1'b0;
    pick_sender.delete();
    enable = 1'b0;
    idle_limit = 16'd256;
    residency_limit = 16'd4096;
    for (int g = 0; g < GROUPS; g++)
      touched_group[g] = 1'b0;
  endfunction

  function automatic void expect_pulse(int rule, int i, bit wanted, string why);
    if (pulsed[i] && !wanted)
      violation(rule, $sformatf("%s loaded, but %s", gate_name(i), why));
    else if (!pulsed[i] && wanted)
      violation(rule, $sformatf("%s did not load, but %s", gate_name(i), why));
  endfunction

  // Literals of a ?: are padded to one width, so the text is chosen here
  function automatic string either(bit choice, string chosen, string other);
    return choice ? chosen : other;
  endfunction

  function automatic bit sender_of(slot_t s, bit [10:0] sender);
    return s.valid && s.op.sender == sender;
  endfunction

  // Intake and header pipeline
  function automatic void check_pipeline(bit accept, op_view_t arriving);
    int waiting;
    bit advance;
    waiting = c0.size();
    advance = pulsed[G_C1];
    expect_pulse(R_PIPELINE, G_HEAD, (accept && (waiting == 0 || (advance && waiting == 1))) || (advance && waiting == 2),
                 $sformatf("a header was%s accepted with %0d waiting in C0 and C1 %s", either(accept, "", " not"),
                           waiting, either(advance, "loading", "holding")));
    expect_pulse(R_PIPELINE, G_TAIL, accept && waiting >= 1 && !advance,
                 $sformatf("a header was%s accepted with %0d waiting in C0", either(accept, "", " not"), waiting));

    // An op leaves C1 into C2 only if it issues, and only once
    issuing.valid = pulsed[G_STATE_C2];
    issuing.op = c1.op;
    if (pulsed[G_STATE_C2]) begin
      if (!c1.valid || !c1.op.issues || c1_issued)
        violation(R_PIPELINE, $sformatf("state C2 loaded with %s in C1", either(!c1.valid, "nothing", either(c1_issued, "an op already issued", "an op that does not issue"))));
      c1_issued = 1'b1;
    end

    // Stages C3 to C5 follow one edge after the stage before
    for (int k = 3; k <= 5; k++) begin
      expect_pulse(R_PIPELINE, G_STATE_C2 + k - 2, stage[k - 1].valid, $sformatf("C%0d %s", k - 1, either(stage[k - 1].valid, "held an op", "was empty")));
      expect_pulse(R_PIPELINE, G_TRACKER_C3 + k - 3, stage[k - 1].valid, $sformatf("C%0d %s", k - 1, either(stage[k - 1].valid, "held an op", "was empty")));
    end

    if (advance) begin
      if (waiting == 0)
        violation(R_PIPELINE, "intake C1 loaded with nothing waiting in C0");
      else begin
        if (c1.valid && c1.op.issues && !c1_issued)
          violation(R_PIPELINE, "an op that issues left C1 without loading C2");
        c1.valid = 1'b1;
        c1.op = c0.pop_front();
        c1_issued = 1'b0;
      end
    end
    if (accept)
      c0.push_back(arriving);
  endfunction

  // Write buffers and the response queue take their writes from C5
  function automatic void check_writes();
    bit push_tracker;
    bit push_state;
    int bank;
    int queued;
    push_tracker = stage[5].valid && stage[5].op.writes_tracker;
    push_state = stage[5].valid && stage[5].op.writes_state;
    bank = int'(stage[5].op.sender[2:0]);
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 2; i++) begin
        bit header;
        header = b == bank && i == int'(tracker_pointer[b]);
        expect_pulse(R_WRITES, G_TRACKER_BUFFER + 2 * b + i, push_tracker && header,
                     either(push_tracker && b == bank, "it is the next entry of the bank that C5 writes", "no C5 write goes there"));
      end
      if (push_tracker && b == bank)
        tracker_pointer[b] = !tracker_pointer[b];

      // A write-back also writes the state banks, for a sender that was resident
      for (int i = 0; i < 2; i++) begin
        int gate;
        bit resident_bank;
        gate = G_STATE_BUFFER + 2 * b + i;
        resident_bank = 1'b0;
        for (int e = 0; e < ENTRIES; e++)
          if (valid_before[e] && int'(sender_before[e][2:0]) == b)
            resident_bank = 1'b1;
        if (push_state && b == bank)
          expect_pulse(R_WRITES, gate, i == int'(state_pointer[b]), "C5 writes the next entry of this bank");
        else if (pulsed[gate] && (!resident_bank || i != int'(state_pointer[b])))
          violation(R_WRITES, $sformatf("%s loaded with no C5 write, and %s", gate_name(gate),
                              either(resident_bank, "it is not the next entry", "no resident sender of the bank to write back")));
      end
      if ((push_state && b == bank) || pulsed[G_STATE_BUFFER + 2 * b] || pulsed[G_STATE_BUFFER + 2 * b + 1])
        state_pointer[b] = !state_pointer[b];
    end

    queued = 0;
    for (int i = 0; i < QUEUE; i++) begin
      if (pulsed[G_QUEUE + i]) begin
        queued++;
        if (!(stage[5].valid && stage[5].op.response) || i != queue_pointer)
          violation(R_WRITES, $sformatf("%s loaded, %s", gate_name(G_QUEUE + i),
                              either(!(stage[5].valid && stage[5].op.response), "with no response built in C5", "out of turn")));
      end
    end
    if (queued > 1)
      violation(R_WRITES, $sformatf("%0d response queue entries loaded at one edge", queued));
    if (queued > 0)
      queue_pointer = (queue_pointer + 1) % QUEUE;
  endfunction

  // Active set and pending set
  function automatic void check_scheduler(bit grant, bit [63:0] grant_data);
    bit restart;
    int picks;
    restart = bench.cycle >= restart_from && bench.cycle <= restart_until;

    // Each grant on the link is a pick of its sender, oldest first, or a size-0
    // grant from the queue of size-0 grants
    if (grant) begin
      if (pick_sender.size() > 0 && pick_sender[0] == grant_data[63:53])
        void'(pick_sender.pop_front());
      else if (grant_data[52:48] != 0)
        violation(R_SCHEDULER, $sformatf("grant of %0d to sender %0d with no credit load of an entry holding it",
                            grant_data[52:48], grant_data[63:53]));
    end

    picks = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      int base;
      bit allocated;
      bit [10:0] s;
      base = G_ENTRY + 7 * e;
      allocated = pulsed[base + E_IDENTITY];
      s = entry_sender[e];
      if (allocated) begin
        if (valid_before[e])
          violation(R_SCHEDULER, $sformatf("entry %0d allocated while it held sender %0d", e, sender_before[e]));
        if (!bench.model.has_demand(int'(s)))
          violation(R_SCHEDULER, $sformatf("entry %0d allocated to sender %0d, which has no demand", e, s));
        for (int k = 1; k < 7; k++)
          expect_pulse(R_SCHEDULER, base + k, 1'b1, $sformatf("entry %0d was allocated", e));
        resident[e] = 1'b1;
        continue;
      end
      if (pulsed[base + E_STATUS] && !resident[e])
        violation(R_SCHEDULER, $sformatf("entry %0d status loaded while no sender has been allocated to it", e));
      if (!pulsed[base + E_STATUS])
        resident[e] = 1'b0;
      if (pulsed[base + E_CREDIT]) begin
        picks++;
        if (!resident[e])
          violation(R_SCHEDULER, $sformatf("entry %0d credit loaded while it holds no sender", e));
        if (!pulsed[base + E_DEMAND])
          violation(R_SCHEDULER, $sformatf("entry %0d credit loaded without its demand", e));
        pick_sender.push_back(s);
      end else if (pulsed[base + E_DEMAND] && !sender_of(c4_entered[2], s))
        violation(R_SCHEDULER, $sformatf("entry %0d demand loaded with no pick and no request-to-send for sender %0d two edges after C4", e, s));
      else if (pulsed[base + E_DEMAND] && !c4_entered[2].op.request)
        violation(R_SCHEDULER, $sformatf("entry %0d demand loaded after a C4 op for sender %0d that is no request-to-send", e, s));
      if (pulsed[base + E_WINDOW] && !(sender_of(c4_entered[1], s) && c4_entered[1].op.data))
        violation(R_SCHEDULER, $sformatf("entry %0d window loaded with no data op for sender %0d in C4", e, s));
      if (pulsed[base + E_RESIDENCY] && !restart)
        violation(R_SCHEDULER, $sformatf("entry %0d residency deadline loaded with no allocation and no change of a limit", e));
      if (pulsed[base + E_IDLE] && !restart && !(resident[e] && bench.model.has_demand(int'(s))))
        violation(R_SCHEDULER, $sformatf("entry %0d idle deadline loaded while sender %0d has no demand", e, s));
    end
    if (picks > 1)
      violation(R_SCHEDULER, $sformatf("%0d entries picked at one edge", picks));
    if (pick_sender.size() > 2)
      violation(R_SCHEDULER, $sformatf("%0d picks not yet on the grant link, more than its two-entry buffer", pick_sender.size()));

    for (int g = 0; g < GROUPS; g++) begin
      bit from_c4;
      from_c4 = c4_entered[1].valid && int'(c4_entered[1].op.sender[10:5]) == g
                && (c4_entered[1].op.request || c4_entered[1].op.config_state);
      if (pulsed[G_GROUP + g] && !from_c4 && !touched_group[g])
        violation(R_SCHEDULER, $sformatf("pending group %0d loaded, but no sender of it has asked or been configured", g));
    end
  endfunction

  // Sampling just after each edge: the gates of the edge just taken, then the
  // port values of the next edge. The falling edge is not used, because the
  // bench moves the reset pin there in some runs.
  bit exempt;

  initial begin
    for (int rule = 0; rule < RULES; rule++)
      broken[rule] = 0;
    checked_edges = 0;
    quiet_edges = 0;
    total_pulses = 0;
    next_accept = 1'b0;
    next_grant = 1'b0;
    next_ack_stalled = 1'b0;
    next_ack_valid = 1'b0;
    next_header = '0;
    next_grant_data = '0;
    valid_before = '0;
    for (int i = 0; i < GATES; i++)
      seen[i] = 0;
    for (int e = 0; e < ENTRIES; e++)
      sender_before[e] = '0;
    flush();
  end

  always @(posedge bench.core_clk) begin
    op_view_t arriving;
    #(1ps);
    for (int i = 0; i < GATES; i++) begin
      if (pulses[i] - seen[i] > 1)
        violation(R_PHASE, $sformatf("%s rose %0d times in one cycle", gate_name(i), pulses[i] - seen[i]));
      pulsed[i] = pulses[i] != seen[i];
      total_pulses += pulses[i] - seen[i];
      seen[i] = pulses[i];
    end

    // The rst term of the enables opens every gate from edge 3 of a fall to
    // edge 2 of the rise
    exempt = !bench.armed || bench.core_fall_edge >= 1 || (bench.core_rise_edge >= 1 && bench.core_rise_edge <= 2);
    if (exempt)
      flush();
    else begin
      checked_edges++;
      if (next_accept)
        arriving = view_of(next_header);
      check_pipeline(next_accept, arriving);
      check_writes();
      check_scheduler(next_grant, next_grant_data);
      expect_pulse(R_LINK, G_FRONT, !next_ack_stalled, either(next_ack_stalled, "the response link was stalled", "the response link was free"));
      if (!next_ack_valid && !pulsed[G_BACK])
        violation(R_LINK, "response back did not load with the response link empty");

      if (bench.quiet_stretch) begin
        quiet_edges++;
        for (int i = 0; i < GATES; i++)
          if (pulsed[i] && i != G_FRONT && i != G_BACK)
            violation(R_QUIET, $sformatf("%s loaded in an idle stretch", gate_name(i)));
      end

      // A change of IDLE_LIMIT or RESIDENCY_LIMIT reloads every entry's
      // deadlines from two to five edges after it leaves C1
      if (pulsed[G_C1] && c1.op.limit_change) begin
        if (int'(bench.cycle) > restart_until)
          restart_from = int'(bench.cycle) + 2;
        restart_until = int'(bench.cycle) + 5;
      end

      // Pipeline shift
      for (int k = 5; k >= 3; k--)
        stage[k] = stage[k - 1];
      stage[2] = issuing;
      c4_entered[2] = c4_entered[1];
      c4_entered[1] = stage[4];
    end

    valid_before = entry_valid;
    for (int e = 0; e < ENTRIES; e++)
      sender_before[e] = entry_sender[e];
    next_accept = bench.hdr_valid && bench.hdr_ready;
    next_header = bench.hdr_data;
    next_grant = bench.gnt_valid && bench.gnt_ready;
    next_grant_data = bench.gnt_data;
    next_ack_stalled = bench.ack_valid && !bench.ack_ready;
    next_ack_valid = bench.ack_valid;
  end

  // Every gate must have been seen to pulse, at least in reset, or the
  // references above did not reach it
  final begin
    int silent;
    int total;
    string counts;
    silent = 0;
    for (int i = 0; i < GATES; i++)
      if (pulses[i] == 0) begin
        silent++;
        if (silent <= REPORTED)
          $display("GATE ERROR %s never rose", gate_name(i));
      end
    total = 0;
    counts = "";
    for (int rule = 0; rule < RULES; rule++) begin
      total += broken[rule];
      counts = {counts, $sformatf(" %s %0d", rule_name(rule), broken[rule])};
    end
    $display("GATE SUMMARY %0d gates, %0d pulses, %0d edges checked, %0d of them idle; violations:%s",
             GATES, total_pulses, checked_edges, quiet_edges, counts);
    if (silent == 0 && total == 0 && checked_edges > 0 && quiet_edges > 0)
      $display("GATE PASS");
    else
      $display("GATE FAIL");
  end

endmodule
