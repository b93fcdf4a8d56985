// Self-checking top-level testbench of rce
module rce_tb;
  import rce_ref_pkg::*;

  // Entries of the active set, from the interface specification
  localparam int ACTIVE_ENTRIES = 32;

  // Edges from a write giving demand to the sender's first grant while its bank
  // is read by a header in every cycle: 8 to reach C4 behind the hold of the
  // configuration access, 3 for the pending-set search and the op select, 8 of
  // waiting before the op holds the bank, 4 for the read and the allocation and
  // 4 for the pick and the link, with 13 to spare
  localparam int ADMISSION_BOUND = 40;

  // Clocks
  real  core_period_ns;
  real  dp_period_ns;
  logic core_clk;
  logic dp_clk;
  logic core_rst_n;
  logic dp_rst_n;

  initial begin
    core_period_ns = 1.25;
    dp_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever begin
      #(core_period_ns * 0.5 * 1ns);
      core_clk = ~core_clk;
    end
  end

  // dp_clk is offset so that its edges never meet core_clk edges
  initial begin
    dp_clk = 1'b0;
    #(0.37ns);
    forever begin
      #(dp_period_ns * 0.5 * 1ns);
      dp_clk = ~dp_clk;
    end
  end

  // Design
  logic         hdr_valid;
  logic         hdr_ready;
  logic [127:0] hdr_data;
  logic         gnt_valid;
  logic         gnt_ready;
  logic [63:0]  gnt_data;
  logic         ack_valid;
  logic         ack_ready;
  logic [127:0] ack_data;
  logic [511:0] pt_in_data;
  logic [63:0]  pt_in_side;
  logic [511:0] pt_out_data;
  logic [63:0]  pt_out_side;
  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  rce dut (
    .core_clk    (core_clk),
    .dp_clk      (dp_clk),
    .core_rst_n  (core_rst_n),
    .dp_rst_n    (dp_rst_n),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .gnt_valid   (gnt_valid),
    .gnt_ready   (gnt_ready),
    .gnt_data    (gnt_data),
    .ack_valid   (ack_valid),
    .ack_ready   (ack_ready),
    .ack_data    (ack_data),
    .pt_in_data  (pt_in_data),
    .pt_in_side  (pt_in_side),
    .pt_out_data (pt_out_data),
    .pt_out_side (pt_out_side),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Bench state
  typedef struct {
    bit [127:0] data;
    bit         probe;
    bit         final_check;
    bit         settled;
    longint     at;
  } header_item_t;

  typedef struct {
    rce_response_t response;
    longint        accepted;
    bit            exact;
    bit            bounded;
    bit            final_check;
  } expected_t;

  typedef struct {
    bit [10:0] sender;
    bit [15:0] first;
    int        count;
  } chunk_t;

  typedef struct {
    bit [10:0] sender;
    bit [15:0] edge_seq;
    int        size;
    longint    at;
  } grant_record_t;

  rce_ref        model;
  string         test_name;
  longint        seed;
  logic [63:0]   rng;
  int            errors;
  longint        cycle;
  int            max_cycles;

  header_item_t  header_queue[$];
  header_item_t  header_current;
  bit            current_directed;
  expected_t     expected[$];
  chunk_t        chunks[$];
  grant_record_t grant_log[$];
  bit [127:0]    ack_log[$];
  bit            keep_acks;

  // Reset tracking in core_clk edges
  int            core_fall_edge;
  int            core_rise_edge;
  bit            armed;
  int            core_resets_seen;
  bit            accepted_at_260;
  int            accepted_during_dp_reset;
  int            lost_at_fall;

  // Traffic generator. Senders send data only inside the credit granted to them.
  bit            traffic_on [SENDERS];
  bit [15:0]     packet_seq [SENDERS];
  int            traffic_records;
  bit [10:0]     last_header_sender;
  bit            prefer_traffic;

  // One sender may lose a grant: it ignores the grant that carries lossy_edge and
  // then learns its credit edge only from later grants
  int            lossy_sender;
  bit [15:0]     lossy_edge;
  bit            lossy_armed;
  bit [15:0]     lossy_heard;
  int            lost_grants;

  // Timed descriptors of a directed trace: edge of the first acceptance
  longint        trace_base;

  // Link drive settings
  int            header_gap_pct;
  int            ack_ready_pct;
  int            gnt_ready_pct;
  bit            ack_hold_low;
  bit            gnt_hold_low;
  bit            junk_reserved;
  longint        last_gnt_ready_low;
  longint        last_accept;
  longint        last_grant;
  bit            hdr_ready_fell;

  // Grant bookkeeping
  int            quantum_before;
  longint        quantum_settle_until;
  longint        first_grant_at [SENDERS];
  longint        asked_at [SENDERS];
  longint        change_at [SENDERS];
  int            changing_senders[$];

  // Acceptance log of the single-sender run
  typedef struct {
    longint    at;
    bit [15:0] base;
  } header_mark_t;

  header_mark_t  single_log[$];
  int            single_sender;
  bit            background_stop;

  // Read results for directed checks
  bit [63:0]     read_value [256];
  bit            read_seen [256];
  int            next_tag;

  // Throughput window
  bit            window_open;
  bit            bounded_latency;
  int            window_headers;
  int            window_grants;
  int            window_cycles;

  // Counts
  int            headers_accepted;
  int            grants_taken;
  int            responses_taken;
  int            zero_size_grants;
  int            exact_latencies;
  int            strict_reads;
  int            final_checks;

  int            gnt_errors;
  int            ack_errors;
  int            gnt_stalls;
  int            ack_stalls;
  int            pt_errors;
  int            pt_beats;
  int            pt_zero_beats;

  logic          link_exempt;
  assign link_exempt = !armed || core_fall_edge >= 1 || (core_rise_edge >= 1 && core_rise_edge <= 260);

  rce_link_check #(.NAME("gnt"), .WIDTH(64)) gnt_check (
    .clk    (core_clk),
    .exempt (link_exempt),
    .valid  (gnt_valid),
    .ready  (gnt_ready),
    .data   (gnt_data),
    .errors (gnt_errors),
    .stalls (gnt_stalls)
  );

  rce_link_check #(.NAME("ack"), .WIDTH(128)) ack_check (
    .clk    (core_clk),
    .exempt (link_exempt),
    .valid  (ack_valid),
    .ready  (ack_ready),
    .data   (ack_data),
    .errors (ack_errors),
    .stalls (ack_stalls)
  );

  logic [63:0] passthru_seed;

  rce_passthru_check passthru_check (
    .dp_clk      (dp_clk),
    .dp_rst_n    (dp_rst_n),
    .seed        (passthru_seed),
    .pt_in_data  (pt_in_data),
    .pt_in_side  (pt_in_side),
    .pt_out_data (pt_out_data),
    .pt_out_side (pt_out_side),
    .errors      (pt_errors),
    .beats       (pt_beats),
    .zero_beats  (pt_zero_beats)
  );

  // Random stimulus and faults
  function automatic logic [63:0] random64();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function automatic int random_range(int low, int high);
    logic [63:0] r;
    r = random64();
    return low + int'(r[31:0] % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int pct);
    return random_range(0, 99) < pct;
  endfunction

  function automatic bit [127:0] junk();
    if (!junk_reserved)
      return '0;
    return {random64(), random64()};
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  function automatic int quantum_bound();
    int q;
    q = effective_quantum(model.quantum);
    if (cycle <= quantum_settle_until && quantum_before > q)
      q = quantum_before;
    return q;
  endfunction

  function automatic bit engine_quiet();
    if (expected.size() != 0 || ack_hold_low || ack_ready_pct < 100)
      return 1'b0;
    if (cycle - last_accept < 12 || cycle - last_grant < 12)
      return 1'b0;
    for (int s = 0; s < SENDERS; s++)
      if (model.touched[s] && model.has_demand(s))
        return 1'b0;
    return 1'b1;
  endfunction

  // Next data descriptor of granted credit. The last sender is passed over when
  // another sender's chunk is close behind, as on a uniform mix.
  function automatic bit [127:0] next_chunk_header();
    int pick;
    chunk_t c;
    bit clash;
    pick = 0;
    for (int i = 0; i < chunks.size() && i < 8; i++) begin
      clash = chunks[i].sender == last_header_sender;
      for (int j = 0; j < i; j++)
        if (chunks[j].sender == chunks[i].sender)
          clash = 1'b1;
      if (!clash) begin
        pick = i;
        break;
      end
    end
    c = chunks[pick];
    chunks.delete(pick);
    packet_seq[c.sender] = packet_seq[c.sender] + 16'd1;
    return data_desc(c.sender, packet_seq[c.sender], c.first, 5'(c.count), junk());
  endfunction

  function automatic void flush_after_reset();
    model.reset();
    expected.delete();
    chunks.delete();
    grant_log.delete();
    changing_senders.delete();
    quantum_before = 16;
    quantum_settle_until = 0;
    for (int s = 0; s < SENDERS; s++) begin
      packet_seq[s] = '0;
      change_at[s] = 0;
    end
  endfunction

  // Grant taken at this edge
  function automatic void take_grant(bit [63:0] g);
    string fault;
    bit [10:0] s;
    int size;
    bit [15:0] new_edge;
    grant_record_t rec;
    s = g[63:53];
    size = int'(g[52:48]);
    new_edge = g[47:32];
    fault = model.check_grant(g, quantum_bound());
    if (fault != "")
      fail(fault);
    rec.sender = s;
    rec.edge_seq = new_edge;
    rec.size = size;
    rec.at = cycle;
    grant_log.push_back(rec);
    if (grant_log.size() > 2048)
      void'(grant_log.pop_front());
    grants_taken++;
    last_grant = cycle;
    if (window_open)
      window_grants++;
    if (size > 0 && first_grant_at[s] < 0)
      first_grant_at[s] = cycle;
    if (size == 0)
      zero_size_grants++;
    if (int'(s) == lossy_sender && traffic_on[s]) begin
      if (lossy_armed && new_edge == lossy_edge) begin
        lossy_armed = 1'b0;
        lost_grants++;
      end else if (signed_diff(new_edge, lossy_heard) > 0) begin
        chunk_t c;
        c.sender = s;
        c.first = lossy_heard;
        c.count = signed_diff(new_edge, lossy_heard);
        while (c.count > 0) begin
          chunk_t part;
          part = c;
          part.count = (c.count > traffic_records) ? traffic_records : c.count;
          chunks.push_back(part);
          c.first = c.first + 16'(part.count);
          c.count -= part.count;
        end
        lossy_heard = new_edge;
      end
    end else if (size > 0) begin
      if (traffic_on[s]) begin
        bit [15:0] first;
        int left;
        first = new_edge - 16'(size);
        left = size;
        while (left > 0) begin
          chunk_t c;
          c.sender = s;
          c.first = first;
          c.count = (left > traffic_records) ? traffic_records : left;
          chunks.push_back(c);
          first = first + 16'(c.count);
          left -= c.count;
        end
      end
    end
  endfunction

  // Response taken at this edge
  function automatic void take_response(bit [127:0] a);
    expected_t e;
    responses_taken++;
    if (keep_acks) begin
      ack_log.push_back(a);
      if (ack_log.size() > 4096)
        void'(ack_log.pop_front());
    end
    if (a[127:126] == 2'd1) begin
      read_value[a[87:80]] = a[63:0];
      read_seen[a[87:80]] = 1'b1;
    end
    if (expected.size() == 0) begin
      fail($sformatf("response %032h with none expected", a));
      return;
    end
    e = expected.pop_front();
    if ((a & e.response.mask) != (e.response.data & e.response.mask)) begin
      fail($sformatf("response %032h, expected %032h (mask %032h), accepted at cycle %0d",
                     a, e.response.data, e.response.mask, e.accepted));
      return;
    end
    if (e.exact)
      exact_latencies++;
    if (e.exact && cycle != e.accepted + 7)
      fail($sformatf("response of the descriptor accepted at edge %0d taken at edge %0d, not a + 7",
                     e.accepted, cycle));
    if (e.bounded && cycle > e.accepted + 9)
      fail($sformatf("response of the descriptor accepted at edge %0d taken at edge %0d, after a + 9",
                     e.accepted, cycle));
    if (e.response.state_read)
      judge_state_read(e, a[63:0]);
  endfunction

  function automatic void judge_state_read(expected_t e, bit [63:0] word);
    string fault;
    bit [10:0] s;
    bit [15:0] g;
    bit [15:0] b;
    bit [15:0] c;
    int dm;
    int limit_space;
    int window_space;
    bit found;
    s = e.response.sender;
    g = word[47:32];
    dm = int'(word[59:48]);
    b = word[15:0];
    c = word[31:16];
    fault = model.check_state_read(e.response, word);
    if (fault != "")
      fail(fault);

    // With gnt_ready high since acceptance, every grant made before the eviction has
    // left, so G is the acceptance edge or one of the edges seen since
    if (last_gnt_ready_low < e.accepted) begin
      found = g == e.response.credit;
      for (int i = grant_log.size() - 1; i >= 0 && !found; i--) begin
        if (grant_log[i].at < e.accepted)
          break;
        if (grant_log[i].sender == s && grant_log[i].edge_seq == g)
          found = 1'b1;
      end
      strict_reads++;
      if (!found)
        fail($sformatf("sender %0d read G %04h, which no grant since the read's acceptance carried", s, g));
      if (model.changing[s] && change_at[s] < e.accepted)
        model.close_change(s);
    end

    if (e.final_check) begin
      final_checks++;
      if (g != model.credit[s])
        fail($sformatf("sender %0d final G %04h, last credit edge seen %04h", s, g, model.credit[s]));
      limit_space = 4 * (int'(word[63:60]) + 1) - ((signed_diff(g, c) > 0) ? signed_diff(g, c) : 0);
      window_space = 64 - ((signed_diff(g, b) > 0) ? signed_diff(g, b) : 0);
      if (dm > 0 && limit_space > 0 && window_space > 0)
        fail($sformatf("sender %0d keeps demand %0d with room to grant (limit %0d, window %0d)",
                       s, dm, limit_space, window_space));
    end
  endfunction

  // A request-to-send whose sender's credit edge cannot move: every grant has
  // been taken and its limit or window is full. G is then known, so the new
  // demand max(D, want) is exact even where the want saturates at 4,095, which
  // the model leaves to the bench.
  function automatic void settled_request(bit [127:0] d);
    bit [10:0] s;
    int demand;
    int want;
    int limit_space;
    int window_space;
    s = d[125:115];
    demand = int'(16'(model.target[s] - model.credit[s]));
    limit_space = 4 * (int'(model.limit[s]) + 1) - signed_diff(model.credit[s], model.consumed[s]);
    window_space = 64 - signed_diff(model.credit[s], model.base[s]);
    if (!model.enable || model.changing[s] || demand > 4095
        || (demand > 0 && limit_space > 0 && window_space > 0))
      fail($sformatf("settled request for sender %0d while its credit edge %04h may still move", s, model.credit[s]));
    want = signed_diff(d[95:80], model.credit[s]);
    if (want < 0)
      want = 0;
    if (want > 4095)
      want = 4095;
    model.touched[s] = 1'b1;
    if (want <= demand)
      model.owed[s]++;
    else
      model.target[s] = model.credit[s] + 16'(want);
  endfunction

  // Descriptor accepted at this edge
  function automatic void take_header(header_item_t item, bit quiet);
    rce_response_t r;
    expected_t e;
    bit [1:0] kind;
    bit [10:0] s;
    int faults;
    int qb;
    kind = item.data[127:126];
    s = item.data[125:115];
    if (item.at != 0 && cycle != item.at)
      fail($sformatf("trace descriptor %032h accepted at edge %0d, not at edge %0d as the trace states",
                     item.data, cycle, item.at));
    headers_accepted++;
    last_accept = cycle;
    if (window_open)
      window_headers++;
    qb = quantum_bound();
    faults = model.stimulus_faults;
    if (item.settled) begin
      settled_request(item.data);
      r.valid = 1'b0;
    end else
      r = model.accept(item.data);
    if (model.stimulus_faults != faults)
      fail({"bench stimulus the model cannot judge: ", model.last_fault});
    if (kind == TYPE_CONFIG && item.data[72]) begin
      if (item.data[111:96] == ADDR_QUANTUM) begin
        quantum_before = qb;
        quantum_settle_until = cycle + 40;
      end
      if (item.data[111:96] >= ADDR_STATE && item.data[111:96] < ADDR_STATE + SENDERS
          && model.changing[item.data[106:96]]) begin
        change_at[item.data[106:96]] = cycle;
        changing_senders.push_back(int'(item.data[106:96]));
      end
    end
    if (kind == TYPE_RTS && model.enable && asked_at[s] < 0)
      asked_at[s] = cycle;
    if (kind == TYPE_DATA && single_sender == int'(s)) begin
      header_mark_t mark;
      mark.at = cycle;
      mark.base = model.base[s];
      single_log.push_back(mark);
    end
    if (r.valid) begin
      e.response = r;
      e.accepted = cycle;
      e.exact = item.probe && quiet;
      e.bounded = bounded_latency;
      e.final_check = item.final_check;
      expected.push_back(e);
    end
  endfunction

  // Core clock edge: sample, check, then drive
  bit probe_quiet;
  bit quiet_stretch;

  initial begin
    hdr_valid = 1'b0;
    hdr_data = '0;
    ack_ready = 1'b1;
    gnt_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    dp_rst_n = 1'b0;
  end

  always @(posedge core_clk) begin
    bit in_reset;
    bit gnt_take;
    bit ack_take;
    bit hdr_take;
    bit present;
    header_item_t item;

    cycle++;

    if (!core_rst_n) begin
      core_fall_edge++;
      core_rise_edge = 0;
    end else begin
      if (core_fall_edge > 0 || core_rise_edge > 0)
        core_rise_edge = (core_rise_edge < 1000000) ? core_rise_edge + 1 : core_rise_edge;
      core_fall_edge = 0;
    end
    in_reset = core_fall_edge >= 3 || (core_rise_edge >= 1 && core_rise_edge <= 259);

    if (armed && in_reset && (hdr_ready || gnt_valid || ack_valid))
      fail($sformatf("port active in reset (fall edge %0d, rise edge %0d): hdr_ready %b gnt_valid %b ack_valid %b",
                     core_fall_edge, core_rise_edge, hdr_ready, gnt_valid, ack_valid));
    if (armed && core_rise_edge == 260 && !hdr_ready)
      fail("hdr_ready low at edge 260 after the core reset");
    if (armed && !in_reset && hdr_valid && !hdr_ready)
      hdr_ready_fell = 1'b1;

    gnt_take = armed && !in_reset && gnt_valid && gnt_ready;
    ack_take = armed && !in_reset && ack_valid && ack_ready;
    hdr_take = hdr_valid && hdr_ready && (!armed || !in_reset);
    if (!gnt_ready)
      last_gnt_ready_low = cycle;

    // Exact latency of a probe: ack_valid first high in the cycle after a + 6
    if (armed && !in_reset && expected.size() > 0 && expected[0].exact) begin
      if (cycle <= expected[0].accepted + 6 && ack_valid)
        fail($sformatf("ack_valid high at edge %0d for the descriptor accepted at edge %0d",
                       cycle, expected[0].accepted));
      if (cycle == expected[0].accepted + 7 && !ack_take)
        fail($sformatf("no response at edge %0d for the descriptor accepted at edge %0d",
                       cycle, expected[0].accepted));
    end

    if (gnt_take)
      take_grant(gnt_data);
    if (ack_take)
      take_response(ack_data);
    if (hdr_take) begin
      if (armed)
        take_header(header_current, probe_quiet);
      if (core_rise_edge == 260)
        accepted_at_260 = 1'b1;
      if (armed && core_fall_edge >= 1)
        lost_at_fall++;
      if (!dp_rst_n)
        accepted_during_dp_reset++;
    end

    if (core_fall_edge == 3) begin
      armed = 1'b1;
      core_resets_seen++;
      accepted_at_260 = 1'b0;
      flush_after_reset();
    end

    // Changes of state words that can no longer have grants on their way out
    for (int i = changing_senders.size() - 1; i >= 0; i--) begin
      int s;
      s = changing_senders[i];
      if (!model.changing[s])
        changing_senders.delete(i);
      else if (cycle - change_at[s] > 100 && last_gnt_ready_low < change_at[s]) begin
        model.close_change(s);
        changing_senders.delete(i);
      end
    end

    // Window counts
    if (window_open)
      window_cycles++;

    // Header link: a descriptor, once offered, stays until taken. Nothing is offered
    // before the first reset has acted, because a random start state can take it.
    if (!hdr_valid || hdr_take) begin
      present = 1'b0;
      if (armed && !chance(header_gap_pct)) begin
        bit directed;
        bit traffic;
        directed = header_queue.size() > 0 && (!header_queue[0].probe || engine_quiet())
                   && cycle >= header_queue[0].at - 1;
        traffic = chunks.size() > 0;
        current_directed = 1'b0;
        if (directed && (!traffic || !prefer_traffic)) begin
          item = header_queue.pop_front();
          present = 1'b1;
          current_directed = 1'b1;
        end else if (traffic) begin
          item.data = next_chunk_header();
          item.probe = 1'b0;
          item.final_check = 1'b0;
          item.settled = 1'b0;
          item.at = 0;
          present = 1'b1;
        end
        if (directed && traffic)
          prefer_traffic = !prefer_traffic;
      end
      if (present) begin
        header_current = item;
        probe_quiet = item.probe;
        if (item.data[127:126] != TYPE_CONFIG)
          last_header_sender = item.data[125:115];
        hdr_valid <= 1'b1;
        hdr_data <= item.data;
      end else begin
        hdr_valid <= 1'b0;
        hdr_data <= junk();
      end
    end

    ack_ready <= !ack_hold_low && chance(ack_ready_pct);
    gnt_ready <= !gnt_hold_low && chance(gnt_ready_pct);
  end

  // Test steps
  task automatic step(string what);
    $display("rce_tb: cycle %0d: %s", cycle, what);
  endtask

  task automatic timeout(string what);
    fail({"timed out waiting for ", what});
    finish_bench();
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic send(bit [127:0] d, bit probe = 1'b0, bit final_check = 1'b0);
    header_item_t item;
    item.data = d;
    item.probe = probe;
    item.final_check = final_check;
    item.settled = 1'b0;
    item.at = 0;
    header_queue.push_back(item);
  endtask

  // Directed traces: descriptor k is offered so that it is accepted at edge
  // trace_base + offset, with hdr_valid held across back-to-back offsets
  task automatic trace_begin();
    wait_responses();
    cycles(4);
    trace_base = cycle + 3;
  endtask

  task automatic send_at(int offset, bit [127:0] d);
    header_item_t item;
    item.data = d;
    item.probe = 1'b0;
    item.final_check = 1'b0;
    item.settled = 1'b0;
    item.at = trace_base + offset;
    header_queue.push_back(item);
  endtask

  task automatic write_reg(bit [15:0] address, bit [63:0] value);
    send(config_desc(1'b1, address, 8'(random64()), value, junk()));
  endtask

  task automatic read_reg(bit [15:0] address, output int tag, input bit probe = 1'b0);
    tag = next_tag;
    next_tag = (next_tag + 1) % 256;
    read_seen[tag] = 1'b0;
    send(config_desc(1'b0, address, 8'(tag), 64'd0, junk()), probe);
  endtask

  task automatic write_state(int s, bit [3:0] limit, bit [11:0] demand, bit [15:0] credit,
                             bit [15:0] consumed, bit [15:0] base);
    write_reg(ADDR_STATE + 16'(s), state_word(limit, demand, credit, consumed, base));
  endtask

  task automatic request(int s, bit [15:0] edge_seq);
    send(rts_desc(11'(s), edge_seq, junk()));
  endtask

  task automatic settled_request_to(int s, bit [15:0] edge_seq);
    header_item_t item;
    item.data = rts_desc(11'(s), edge_seq, junk());
    item.probe = 1'b0;
    item.final_check = 1'b0;
    item.settled = 1'b1;
    item.at = 0;
    header_queue.push_back(item);
    wait_sent();
  endtask

  task automatic wait_sent(int limit = 20000);
    int n;
    n = 0;
    while (header_queue.size() != 0 || (hdr_valid && current_directed)) begin
      @(posedge core_clk);
      if (++n > limit)
        timeout("the header queue to empty");
    end
  endtask

  task automatic wait_responses(int limit = 20000);
    int n;
    wait_sent(limit);
    n = 0;
    while (expected.size() != 0) begin
      @(posedge core_clk);
      if (++n > limit)
        timeout($sformatf("%0d responses", expected.size()));
    end
  endtask

  // Read a register and compare with a value the test states
  task automatic read_expect(bit [15:0] address, bit [63:0] value, string what, bit probe = 1'b0);
    int tag;
    int n;
    read_reg(address, tag, probe);
    n = 0;
    while (!read_seen[tag]) begin
      @(posedge core_clk);
      if (++n > 20000)
        timeout({"read of ", what});
    end
    if (read_value[tag] != value)
      fail($sformatf("%s reads %016h, expected %016h", what, read_value[tag], value));
  endtask

  // Wait until no grant has been taken for quiet cycles and every chunk was sent
  task automatic drain(int quiet, int limit = 30000);
    int n;
    n = 0;
    while (header_queue.size() != 0 || hdr_valid || chunks.size() != 0 || expected.size() != 0
           || cycle - last_grant < quiet) begin
      @(posedge core_clk);
      if (++n > limit)
        timeout("the engine to drain");
    end
  endtask

  // Nothing arrives and nothing is due after configuration, so no grant or
  // response may appear while quiet_stretch is high
  task automatic idle_stretch(int length = 32);
    wait_responses();
    cycles(16);
    if (!engine_quiet())
      fail("idle stretch begun with work outstanding");
    step("idle stretch");
    quiet_stretch = 1'b1;
    repeat (length) begin
      @(posedge core_clk);
      if (hdr_valid || gnt_valid || ack_valid)
        fail($sformatf("idle stretch: hdr_valid %b gnt_valid %b ack_valid %b", hdr_valid, gnt_valid, ack_valid));
    end
    quiet_stretch = 1'b0;
  endtask

  // Senders whose credit edge has not reached its request target and whose
  // window (B + 64) and limit (C + 4(L + 1)) both still leave room
  function automatic int senders_short(bit report);
    int n;
    n = 0;
    for (int s = 0; s < SENDERS; s++) begin
      int demand;
      int limit_space;
      int window_space;
      demand = int'(16'(model.target[s] - model.credit[s]));
      limit_space = 4 * (int'(model.limit[s]) + 1) - signed_diff(model.credit[s], model.consumed[s]);
      window_space = 64 - signed_diff(model.credit[s], model.base[s]);
      if (demand != 0 && limit_space > 0 && window_space > 0) begin
        n++;
        if (report)
          fail($sformatf("sender %0d credit edge %04h short of its target %04h, B + 64 = %04h, C + 4(L + 1) = %04h",
                         s, model.credit[s], model.target[s], model.base[s] + 16'd64,
                         model.consumed[s] + 16'(4 * (int'(model.limit[s]) + 1))));
      end
    end
    return n;
  endfunction

  // At the end of a run every sender's credit edge must reach its request
  // target, or stop where its window or its limit leaves no room. Short limits
  // and the largest quantum let every pending sender in soon. A sender still
  // short when no grant has come for a full turn of the pending set fails: 8
  // cycles for each sender with demand (its admission read and its write-back,
  // one scheduler op at a time, about 6 cycles) and 400 for the limits to act.
  task automatic check_credit_edges();
    int short_of;
    int waiting;
    longint since;
    step("credit edges of every sender");
    write_reg(ADDR_QUANTUM, 64'd16);
    write_reg(ADDR_IDLE_LIMIT, 64'd16);
    write_reg(ADDR_RESIDENCY_LIMIT, 64'd64);
    wait_sent();
    gnt_hold_low = 1'b0;
    gnt_ready_pct = 100;
    since = cycle;
    do begin
      cycles(16);
      short_of = senders_short(1'b0);
      waiting = 0;
      for (int s = 0; s < SENDERS; s++)
        if (model.has_demand(s))
          waiting++;
    end while (short_of > 0 && cycle - ((last_grant > since) ? last_grant : since) < 400 + 8 * waiting);
    short_of = senders_short(1'b1);
    $display("rce_tb: cycle %0d: credit edges of %0d senders checked after %0d cycles, %0d short of where they must stand",
             cycle, SENDERS, cycle - since, short_of);
  endtask

  // Read back the senders the test touched, after the drain; every stride-th of them
  task automatic final_reads(bit final_check = 1'b1, int stride = 1);
    int tag;
    int n;
    n = 0;
    for (int s = 0; s < SENDERS; s++) begin
      if (model.touched[s])
        n++;
      if (model.touched[s] && (n - 1) % stride == 0) begin
        tag = next_tag;
        next_tag = (next_tag + 1) % 256;
        send(config_desc(1'b0, ADDR_STATE + 16'(s), 8'(tag), 64'd0, junk()), 1'b0, final_check);
        if (header_queue.size() > 4)
          wait_queue_below(4);
      end
    end
    wait_responses();
  endtask

  task automatic wait_queue_below(int depth);
    int n;
    n = 0;
    while (header_queue.size() >= depth) begin
      @(posedge core_clk);
      if (++n > 20000)
        timeout("the header queue");
    end
  endtask

  task automatic wait_ready(int limit = 2000);
    int n;
    n = 0;
    while (!(armed && core_fall_edge == 0 && core_rise_edge >= 260)) begin
      @(posedge core_clk);
      if (++n > limit)
        timeout("the end of the core reset");
    end
    cycles(2);
  endtask

  // Reset pulses. The pin moves a fraction of a period after an edge, so edge 1 is
  // the next one.
  task automatic pulse_core_reset(int length, real phase = 0.3);
    @(posedge core_clk);
    #(phase * core_period_ns * 1ns);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #(phase * core_period_ns * 1ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_dp_reset(int length, real phase = 0.3);
    @(posedge dp_clk);
    #(phase * dp_period_ns * 1ns);
    dp_rst_n = 1'b0;
    repeat (length) @(posedge dp_clk);
    #(phase * dp_period_ns * 1ns);
    dp_rst_n = 1'b1;
  endtask

  // Both reset pins low from time 0 for the minimum length of each
  task automatic power_on();
    fork
      begin
        repeat (4) @(posedge core_clk);
        #(0.3 * core_period_ns * 1ns);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge dp_clk);
        #(0.3 * dp_period_ns * 1ns);
        dp_rst_n = 1'b1;
      end
    join
    wait_ready();
  endtask

  task automatic clear_wait_marks();
    for (int s = 0; s < SENDERS; s++) begin
      first_grant_at[s] = -1;
      asked_at[s] = -1;
    end
  endtask

  task automatic check_wait_bound(int s, int bound, string what);
    if (asked_at[s] < 0)
      fail($sformatf("sender %0d: %s request was never accepted", s, what));
    else if (first_grant_at[s] < 0)
      fail($sformatf("sender %0d: %s never granted (asked at cycle %0d)", s, what, asked_at[s]));
    else if (first_grant_at[s] - asked_at[s] > bound)
      fail($sformatf("sender %0d: %s granted %0d cycles after its request, bound %0d",
                     s, what, first_grant_at[s] - asked_at[s], bound));
  endtask

  function automatic int grants_to(int s, bit [15:0] edge_seq, int size);
    int n;
    n = 0;
    foreach (grant_log[i])
      if (grant_log[i].sender == 11'(s) && grant_log[i].edge_seq == edge_seq && grant_log[i].size == size)
        n++;
    return n;
  endfunction

  function automatic int first_grant_size(int s);
    foreach (grant_log[i])
      if (grant_log[i].sender == 11'(s) && grant_log[i].size > 0)
        return grant_log[i].size;
    return -1;
  endfunction

  // Grants to sender s taken from edge since on. They carry records_min to
  // records_max records from from_edge, and there are zeros_min to zeros_max
  // size-0 grants, each at an edge already reached.
  task automatic expect_grants(int s, longint since, bit [15:0] from_edge, int records_min,
                               int records_max, int zeros_min, int zeros_max, string what);
    int total;
    int zeros;
    int stray;
    bit [15:0] reached;
    total = 0;
    zeros = 0;
    stray = 0;
    reached = from_edge;
    foreach (grant_log[i]) begin
      if (grant_log[i].sender != 11'(s) || grant_log[i].at < since)
        continue;
      if (grant_log[i].size == 0) begin
        zeros++;
        if (signed_diff(grant_log[i].edge_seq, from_edge) < 0 || signed_diff(grant_log[i].edge_seq, reached) > 0)
          stray++;
      end else begin
        total += grant_log[i].size;
        reached = grant_log[i].edge_seq;
      end
    end
    $display("rce_tb: cycle %0d: %s: sender %0d granted %0d records to edge %04h, %0d size-0 grants",
             cycle, what, s, total, reached, zeros);
    if (total < records_min || total > records_max || reached != from_edge + 16'(total))
      fail($sformatf("%s: sender %0d granted %0d records from %04h up to %04h, expected %0d to %0d",
                     what, s, total, from_edge, reached, records_min, records_max));
    if (zeros < zeros_min || zeros > zeros_max || stray != 0)
      fail($sformatf("%s: sender %0d got %0d size-0 grants (%0d at an edge not yet reached), expected %0d to %0d",
                     what, s, zeros, stray, zeros_min, zeros_max));
  endtask

  // Senders spread over the banks: i-th sender of a set starting at first
  function automatic int spread(int first, int i);
    return (first + i * 9) % SENDERS;
  endfunction

  // Tests
  function automatic bit [127:0] random_data_for(int s, int low, int high);
    return data_desc(11'(s), 16'(random64()), model.base[s] + 16'(random_range(low, high)),
                     5'(random_range(1, 16)), junk());
  endfunction

  // One random descriptor for sender s, for the hazard and bank runs
  function automatic bit [127:0] random_op(int s);
    int pick;
    pick = random_range(0, 99);
    if (pick < 35)
      return random_data_for(s, -10, 70);
    if (pick < 55)
      return rts_desc(11'(s), model.credit[s] + 16'(random_range(0, 100)), junk());
    if (pick < 70)
      return config_desc(1'b0, ADDR_STATE + 16'(s), 8'(random64()), 64'd0, junk());
    if (pick < 80)
      return config_desc(1'b0, ADDR_BITMAP + 16'(s), 8'(random64()), 64'd0, junk());
    if (pick < 90)
      return config_desc(1'b1, ADDR_BITMAP + 16'(s), 8'(random64()), random64() & random64(), junk());
    return config_desc(1'b0, 16'(random_range(0, 3)), 8'(random64()), 64'd0, junk());
  endfunction

  task automatic check_last_ack(int s, bit [15:0] packet, bit [15:0] base, bit [63:0] bitmap,
                                bit duplicate, bit outside, string what);
    bit [127:0] a;
    wait_responses();
    if (ack_log.size() == 0) begin
      fail({what, ": no acknowledgment"});
      return;
    end
    a = ack_log[ack_log.size() - 1];
    if (a[127:126] != 2'd0 || a[125:115] != 11'(s) || a[111:96] != packet || a[95:80] != base
        || a[79] != duplicate || a[78] != outside || a[77:64] != 0 || a[63:0] != bitmap)
      fail($sformatf("%s: acknowledgment %032h, expected base %04h bitmap %016h dup %b out %b",
                     what, a, base, bitmap, duplicate, outside));
  endtask

  // Sustained workload
  task automatic test_workload();
    int headers;
    int grants;
    max_cycles = 30000;
    power_on();
    write_reg(ADDR_QUANTUM, 64'd4);
    write_reg(ADDR_RESIDENCY_LIMIT, 64'd1024);
    write_reg(ADDR_CTRL, 64'd1);
    idle_stretch();
    traffic_records = 4;

    // The grant link is held during set-up, so that no backlog of granted records
    // builds up while the header link is busy with requests
    gnt_hold_low = 1'b1;
    step("limit code 15 for every sender");
    for (int s = 0; s < SENDERS; s++) begin
      traffic_on[s] = 1'b1;
      write_state(s, 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
      wait_queue_below(8);
    end
    step("request-to-send from every sender");
    for (int s = 0; s < SENDERS; s++) begin
      request(s, 16'd4000);
      wait_queue_below(8);
    end
    wait_sent();
    gnt_hold_low = 1'b0;
    step("warm-up");

    cycles(600);
    step("measured window");
    $display("FIGURE workload_window_from_ns %0d", int'($realtime / 1ns));
    window_open = 1'b1;
    bounded_latency = 1'b1;
    cycles(2000);
    window_open = 1'b0;
    bounded_latency = 1'b0;
    $display("FIGURE workload_window_to_ns %0d", int'($realtime / 1ns));
    headers = (window_headers * 1000) / window_cycles;
    grants = (window_grants * 1000) / window_cycles;
    $display("FIGURE headers_per_kcycle %0d", headers);
    $display("FIGURE grants_per_kcycle %0d", grants);
    if (headers < 990)
      fail($sformatf("%0d headers per 1000 cycles on a uniform mix, below one per cycle", headers));
    if (grants < 990)
      fail($sformatf("%0d grants per 1000 cycles on a uniform mix, below one per cycle", grants));

    // A state-word read of a busy sender waits for its eviction, so only every
    // 15th sender is read back
    step("state words of every 15th sender");
    for (int s = 0; s < SENDERS; s++)
      traffic_on[s] = 1'b0;
    wait_responses();
    final_reads(1'b0, 15);
  endtask

  // Single sender
  task automatic test_single();
    int s;
    longint start;
    longint stop;
    int headers;
    real rate;
    real loop_sum;
    int loops;
    real loop;
    real bound;
    max_cycles = 6000;
    s = 21;
    single_sender = s;
    power_on();
    write_reg(ADDR_CTRL, 64'd1);
    idle_stretch();
    write_state(s, 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
    traffic_records = 16;
    traffic_on[s] = 1'b1;
    request(s, 16'd4000);
    for (int t = 0; t < 1500; t += 100) begin
      cycles(100);
      if (t == 300) begin
        single_log.delete();
        start = cycle;
      end
      request(s, model.credit[s] + 16'd4000);
    end
    stop = cycle;
    headers = 0;
    foreach (single_log[i])
      if (single_log[i].at <= stop)
        headers++;
    rate = real'(headers) / real'(stop - start);

    // L from the header that frees each grant's window, through the grant, to the next header
    loop_sum = 0.0;
    loops = 0;
    foreach (grant_log[i]) begin
      grant_record_t g;
      longint freed;
      longint next;
      g = grant_log[i];
      if (g.sender != 11'(s) || g.size == 0 || g.at < start + 100 || g.at > stop - 100)
        continue;
      freed = -1;
      next = -1;
      foreach (single_log[j]) begin
        if (freed < 0 && signed_diff(single_log[j].base, g.edge_seq) >= -64)
          freed = single_log[j].at;
        if (next < 0 && single_log[j].at > g.at)
          next = single_log[j].at;
      end
      if (freed >= 0 && next >= 0) begin
        loop_sum += real'(next - freed);
        loops++;
      end
    end
    loop = (loops > 0) ? loop_sum / loops : 0.0;
    bound = (loop > 0.0) ? 64.0 / (16.0 * loop) : 0.0;
    $display("FIGURE single_headers_per_kcycle %0d", int'(rate * 1000.0));
    $display("FIGURE single_loop_cycles_x10 %0d", int'(loop * 10.0));
    $display("single sender: %0d headers in %0d cycles, loop %0.2f cycles over %0d grants, bound %0.3f",
             headers, stop - start, loop, loops, bound);
    if (loops < 10)
      fail($sformatf("single sender: only %0d grants measured", loops));
    else if (rate > bound * 1.03)
      fail($sformatf("single sender: %0.3f headers per cycle above the bound 64 / (16 x %0.2f) = %0.3f",
                     rate, loop, bound));

    traffic_on[s] = 1'b0;
    drain(100);
    final_reads();
  endtask

  // Resets
  task automatic start_old_senders(int count, int first_base);
    write_reg(ADDR_QUANTUM, 64'd8);
    write_reg(ADDR_IDLE_LIMIT, 64'd64);
    write_reg(ADDR_RESIDENCY_LIMIT, 64'd512);
    write_reg(ADDR_CTRL, 64'd1);
    traffic_records = 8;
    for (int i = 0; i < count; i++) begin
      int s;
      bit [15:0] b;
      s = spread(3, i);
      b = 16'(first_base + 97 * i);
      write_state(s, 4'd15, 12'd0, b, b, b);
      traffic_on[s] = 1'b1;
      request(s, b + 16'd400);
    end
  endtask

  task automatic reset_mid_traffic(int length, real phase, bit core, bit dp, string what);
    int resets;
    resets = core_resets_seen;
    fork
      if (core)
        pulse_core_reset(length, phase);
      if (dp)
        pulse_dp_reset(length, phase);
      begin
        // a descriptor waits on the link through the reset
        cycles(3);
        request(spread(3, 0), 16'd1234);
      end
    join
    if (core) begin
      wait_ready();
      cycles(2);
      if (core_resets_seen != resets + 1)
        fail({what, ": core reset not seen"});
      if (!accepted_at_260)
        fail({what, ": no header accepted at edge 260 after the core reset"});
    end
  endtask

  task automatic test_resets();
    int tag;
    int taken_before;
    max_cycles = 14000;

    step("power-on, both pins at the minimum length");
    read_reg(ADDR_QUANTUM, tag, 1'b1);
    power_on();
    if (!accepted_at_260)
      fail("power-on: first header not accepted at edge 260");
    wait_responses();
    if (!read_seen[tag] || read_value[tag] != 64'd16)
      fail("power-on: QUANTUM does not read 16");
    read_expect(ADDR_CTRL, 64'd0, "CTRL after reset");
    read_expect(ADDR_IDLE_LIMIT, 64'd256, "IDLE_LIMIT after reset");
    read_expect(ADDR_RESIDENCY_LIMIT, 64'd4096, "RESIDENCY_LIMIT after reset");
    read_expect(ADDR_BAD_DESC_COUNT, 64'd0, "BAD_DESC_COUNT after reset");
    read_expect(ADDR_DISABLED_DROP_COUNT, 64'd0, "DISABLED_DROP_COUNT after reset");
    idle_stretch();

    step("senders with large sequence numbers");
    start_old_senders(40, 40000);
    cycles(300);

    // Nothing is acknowledged or granted until ENABLE is set again
    step("core reset alone");
    reset_mid_traffic(4, 0.35, 1'b1, 1'b0, "core reset alone");
    read_expect(ADDR_CTRL, 64'd0, "CTRL after a core reset", 1'b1);
    for (int i = 0; i < 40; i++) begin
      int s;
      bit [15:0] b;
      s = spread(3, i);
      b = 16'(40000 + 97 * i + 120);
      send(data_desc(11'(s), 16'(i), b, 5'd8, junk()));
      request(s, b + 16'd300);
    end
    wait_responses();
    cycles(150);
    read_expect(ADDR_DISABLED_DROP_COUNT, 64'(model.disabled_drop_count), "DISABLED_DROP_COUNT");
    if (model.disabled_drop_count < 80)
      fail($sformatf("only %0d descriptors dropped while disabled", model.disabled_drop_count));
    for (int i = 0; i < 40; i++)
      read_expect(ADDR_STATE + 16'(spread(3, i)), 64'd0, "state word cleared by the core reset");
    start_old_senders(40, 50000);
    cycles(300);

    step("pass-through reset alone");
    taken_before = accepted_during_dp_reset;
    for (int i = 0; i < 20; i++)
      send(config_desc(1'b0, ADDR_QUANTUM, 8'(i), 64'd0, junk()));
    pulse_dp_reset(4, 0.55);
    if (accepted_during_dp_reset == taken_before)
      fail("no header taken while the pass-through was in reset");
    cycles(100);

    step("both resets together");
    reset_mid_traffic(4, 0.5, 1'b1, 1'b1, "both resets");
    start_old_senders(40, 30000);
    cycles(200);

    step("core reset with full queues");
    ack_hold_low = 1'b1;
    gnt_hold_low = 1'b1;
    cycles(120);
    reset_mid_traffic(4, 0.8, 1'b1, 1'b0, "core reset with full queues");
    ack_hold_low = 1'b0;
    gnt_hold_low = 1'b0;
    start_old_senders(20, 20000);
    cycles(200);

    step("core reset during the sweep");
    fork
      pulse_core_reset(4, 0.1);
      begin
        int n;
        n = 0;
        while (!(core_fall_edge == 0 && core_rise_edge == 100)) begin
          @(posedge core_clk);
          if (++n > 2000)
            timeout("the sweep");
        end
        pulse_core_reset(5, 0.9);
      end
    join
    request(5, 16'd10);
    wait_ready();
    if (!accepted_at_260)
      fail("reset during the sweep: no header accepted at edge 260");
    reset_mid_traffic(20, 0.6, 1'b1, 1'b0, "long core reset");

    // The sweep clears every word with whatever the C5 stage holds in reset, and
    // here the last op left a nonzero state word there
    step("core reset with the pipeline idle");
    write_state(77, 4'd15, 12'd0, 16'h1234, 16'h1200, 16'h1100);
    wait_sent();
    cycles(40);
    pulse_core_reset(4, 0.5);
    wait_ready();
    for (int i = 0; i < 8; i++) begin
      read_expect(ADDR_STATE + 16'(77 + i), 64'd0, "state word after a reset from idle");
      read_expect(ADDR_BITMAP + 16'(77 + i), 64'd0, "bitmap after a reset from idle");
    end

    step("traffic and final state");
    start_old_senders(24, 1000);
    cycles(400);
    for (int s = 0; s < SENDERS; s++)
      traffic_on[s] = 1'b0;
    write_reg(ADDR_IDLE_LIMIT, 64'd32);
    write_reg(ADDR_RESIDENCY_LIMIT, 64'd64);
    drain(150);
    final_reads();
  endtask

  // Counterexamples of the pipeline model, replayed at the cycle offsets of their
  // traces. A, B and C are senders of one bank, with credit edge g at the start.
  function automatic int trace_sender(int n, int bank);
    return 1704 + 8 * n + bank;
  endfunction

  task automatic model_traces();
    int a;
    int b;
    int c;
    int t;
    bit [15:0] g;
    bit [15:0] gb;
    bit [15:0] gc;
    bit [63:0] w;
    longint t0;
    longint t1;

    step("trace 1: request-to-send, then a write of the same state word one cycle later");
    a = trace_sender(0, 1);
    g = 16'd1000;
    write_state(a, 4'd15, 12'd0, g, g, g);
    trace_begin();
    t0 = trace_base;
    w = state_word(4'd15, 12'd0, g + 16'd20000, g + 16'd20000, g + 16'd20000);
    send_at(0, rts_desc(11'(a), g + 16'd2, junk()));
    send_at(1, config_desc(1'b1, ADDR_STATE + 16'(a), 8'd1, w, junk()));
    cycles(60);
    expect_grants(a, t0, g, 0, 2, 0, 0, "trace 1, grants before the write");
    read_expect(ADDR_STATE + 16'(a), w, "trace 1: written word");
    t1 = cycle;
    request(a, g + 16'd20004);
    cycles(40);
    expect_grants(a, t1, g + 16'd20000, 4, 4, 0, 0, "trace 1, request on the written word");
    read_expect(ADDR_STATE + 16'(a), state_word(4'd15, 12'd0, g + 16'd20004, g + 16'd20000, g + 16'd20000),
                "trace 1: word after the request");

    step("trace 2: data for A, write giving B demand, data for A at cycles 2 and 5");
    a = trace_sender(1, 1);
    b = trace_sender(2, 1);
    g = 16'd2000;
    gb = 16'd3000;
    write_state(a, 4'd15, 12'd0, g, g, g);
    write_state(b, 4'd15, 12'd0, gb, gb, gb);
    trace_begin();
    t0 = trace_base;
    send_at(0, data_desc(11'(a), 16'd1, g + 16'd2, 5'd4, junk()));
    send_at(1, config_desc(1'b1, ADDR_STATE + 16'(b), 8'd2, state_word(4'd15, 12'd1, gb, gb, gb), junk()));
    send_at(2, data_desc(11'(a), 16'd2, g + 16'd8, 5'd2, junk()));
    send_at(5, data_desc(11'(a), 16'd3, g, 5'd2, junk()));
    wait_responses();
    cycles(60);
    expect_grants(b, t0, gb, 1, 1, 0, 0, "trace 2, B admitted");
    read_expect(ADDR_STATE + 16'(a), state_word(4'd15, 12'd0, g, g + 16'd10, g + 16'd6), "trace 2: A's word");
    read_expect(ADDR_BITMAP + 16'(a), 64'hc, "trace 2: A's bitmap");
    read_expect(ADDR_STATE + 16'(b), state_word(4'd15, 12'd0, gb + 16'd1, gb, gb), "trace 2: B's word");

    // The counterexample has the second write at cycle 6; the others move it
    // across the admission of A
    step("trace 3: write giving A demand, then a write of A's word with no demand");
    for (int k = 1; k <= 12; k++) begin
      for (int ahead = 0; ahead < 2; ahead++) begin
        a = trace_sender(3 + 2 * k + ahead, 1);
        t = trace_sender(3 + 2 * k + ahead, 2);
        g = 16'(4000 + 100 * k);
        write_state(a, 4'd15, 12'd0, g, g, g);
        write_state(t, 4'd15, 12'd0, g, g, g);
        trace_begin();
        t0 = trace_base;
        w = state_word(4'd15, 12'd0, g + 16'd20000, g + 16'd20000, g + 16'd20000);
        if (ahead)
          send_at(0, config_desc(1'b1, ADDR_STATE + 16'(t), 8'd3, state_word(4'd15, 12'd1, g, g, g), junk()));
        send_at(ahead, config_desc(1'b1, ADDR_STATE + 16'(a), 8'd3, state_word(4'd15, 12'd1, g, g, g), junk()));
        send_at(ahead + k, config_desc(1'b1, ADDR_STATE + 16'(a), 8'd4, w, junk()));
        cycles(60);
        if (ahead)
          expect_grants(a, t0, g, 0, 1, 0, 0, $sformatf("trace 3 at distance %0d, behind an admission", k));
        else
          expect_grants(a, t0, g, 0, 1, 0, 0, $sformatf("trace 3 at distance %0d", k));
        read_expect(ADDR_STATE + 16'(a), w, $sformatf("trace 3 at distance %0d: written word", k));
      end
    end

    step("trace 4a: request-to-send for A, data for A one cycle later");
    a = trace_sender(30, 1);
    g = 16'd6000;
    write_state(a, 4'd15, 12'd0, g, g, g);
    trace_begin();
    t0 = trace_base;
    send_at(0, rts_desc(11'(a), g + 16'd1, junk()));
    send_at(1, data_desc(11'(a), 16'd1, g, 5'd2, junk()));
    wait_responses();
    cycles(60);
    expect_grants(a, t0, g, 1, 1, 0, 0, "trace 4a");
    read_expect(ADDR_STATE + 16'(a), state_word(4'd15, 12'd0, g + 16'd1, g + 16'd2, g + 16'd2), "trace 4a: A's word");

    step("trace 4b: requests for A to G + 1 and G + 2 on consecutive cycles");
    a = trace_sender(31, 1);
    g = 16'd6100;
    write_state(a, 4'd15, 12'd0, g, g, g);
    trace_begin();
    t0 = trace_base;
    send_at(0, rts_desc(11'(a), g + 16'd1, junk()));
    send_at(1, rts_desc(11'(a), g + 16'd2, junk()));
    cycles(60);
    expect_grants(a, t0, g, 2, 2, 0, 0, "trace 4b");
    t1 = cycle;
    request(a, g + 16'd2);
    cycles(40);
    expect_grants(a, t1, g + 16'd2, 0, 0, 1, 1, "trace 4b, repeated request");
    read_expect(ADDR_STATE + 16'(a), state_word(4'd15, 12'd0, g + 16'd2, g, g), "trace 4b: A's word");

    step("two data descriptors for A on consecutive cycles");
    a = trace_sender(32, 1);
    g = 16'd6200;
    write_state(a, 4'd15, 12'd0, g, g, g);
    trace_begin();
    send_at(0, data_desc(11'(a), 16'd1, g + 16'd1, 5'd3, junk()));
    send_at(1, data_desc(11'(a), 16'd2, g, 5'd1, junk()));
    wait_responses();
    read_expect(ADDR_STATE + 16'(a), state_word(4'd15, 12'd0, g, g + 16'd4, g + 16'd4), "consecutive data: A's word");
    read_expect(ADDR_BITMAP + 16'(a), 64'd0, "consecutive data: A's bitmap");

    step("request-to-send for A, data for B five cycles later");
    a = trace_sender(33, 1);
    b = trace_sender(34, 1);
    g = 16'd6300;
    gb = 16'd6400;
    write_state(a, 4'd15, 12'd0, g, g, g);
    write_state(b, 4'd15, 12'd0, gb, gb, gb);
    trace_begin();
    t0 = trace_base;
    send_at(0, rts_desc(11'(a), g + 16'd1, junk()));
    send_at(5, data_desc(11'(b), 16'd1, gb + 16'd1, 5'd2, junk()));
    wait_responses();
    cycles(60);
    expect_grants(a, t0, g, 1, 1, 0, 0, "request then data of another sender");
    read_expect(ADDR_STATE + 16'(a), state_word(4'd15, 12'd0, g + 16'd1, g, g), "request then data: A's word");
    read_expect(ADDR_STATE + 16'(b), state_word(4'd15, 12'd0, gb, gb + 16'd3, gb), "request then data: B's word");
    read_expect(ADDR_BITMAP + 16'(b), 64'h6, "request then data: B's bitmap");

    // The second request adds nothing. Its size-0 grant may be served by the
    // normal grant if the entry is still eligible when its turn comes.
    step("two requests for A to G + 2 on consecutive cycles");
    a = trace_sender(35, 1);
    g = 16'd6500;
    write_state(a, 4'd15, 12'd0, g, g, g);
    trace_begin();
    t0 = trace_base;
    send_at(0, rts_desc(11'(a), g + 16'd2, junk()));
    send_at(1, rts_desc(11'(a), g + 16'd2, junk()));
    cycles(60);
    expect_grants(a, t0, g, 2, 2, 0, 1, "repeated request to G + 2");
    read_expect(ADDR_STATE + 16'(a), state_word(4'd15, 12'd0, g + 16'd2, g, g), "repeated request: A's word");

    step("request for A to G + 2, then to G");
    a = trace_sender(36, 1);
    g = 16'd6600;
    write_state(a, 4'd15, 12'd0, g, g, g);
    trace_begin();
    t0 = trace_base;
    send_at(0, rts_desc(11'(a), g + 16'd2, junk()));
    send_at(1, rts_desc(11'(a), g, junk()));
    cycles(60);
    expect_grants(a, t0, g, 2, 2, 0, 1, "request to G after G + 2");
    read_expect(ADDR_STATE + 16'(a), state_word(4'd15, 12'd0, g + 16'd2, g, g), "request to G: A's word");

    step("request for A, data for B and C, write of C's word at cycles 0 to 3");
    a = trace_sender(37, 1);
    b = trace_sender(38, 1);
    c = trace_sender(39, 1);
    g = 16'd6700;
    gb = 16'd6800;
    gc = 16'd6900;
    write_state(a, 4'd15, 12'd0, g, g, g);
    write_state(b, 4'd15, 12'd0, gb, gb, gb);
    write_state(c, 4'd15, 12'd0, gc, gc, gc);
    trace_begin();
    t0 = trace_base;
    w = state_word(4'd7, 12'd0, gc + 16'd100, gc + 16'd50, gc + 16'd50);
    send_at(0, rts_desc(11'(a), g + 16'd1, junk()));
    send_at(1, data_desc(11'(b), 16'd1, gb, 5'd3, junk()));
    send_at(2, data_desc(11'(c), 16'd1, gc + 16'd1, 5'd2, junk()));
    send_at(3, config_desc(1'b1, ADDR_STATE + 16'(c), 8'd5, w, junk()));
    wait_responses();
    cycles(60);
    expect_grants(a, t0, g, 1, 1, 0, 0, "request with a full write buffer");
    read_expect(ADDR_STATE + 16'(a), state_word(4'd15, 12'd0, g + 16'd1, g, g), "full buffer: A's word");
    read_expect(ADDR_STATE + 16'(b), state_word(4'd15, 12'd0, gb, gb + 16'd3, gb + 16'd3), "full buffer: B's word");
    read_expect(ADDR_BITMAP + 16'(b), 64'd0, "full buffer: B's bitmap");
    read_expect(ADDR_STATE + 16'(c), w, "full buffer: C's written word");
    read_expect(ADDR_BITMAP + 16'(c), 64'h6, "full buffer: C's bitmap");

    step("duplicated request-to-send");
    a = trace_sender(40, 1);
    g = 16'd7000;
    write_state(a, 4'd15, 12'd0, g, g, g);
    trace_begin();
    t0 = trace_base;
    send_at(0, rts_desc(11'(a), g + 16'd40, junk()));
    send_at(1, rts_desc(11'(a), g + 16'd40, junk()));
    send_at(4, rts_desc(11'(a), g + 16'd40, junk()));
    cycles(60);
    expect_grants(a, t0, g, 40, 40, 0, 2, "duplicated request");
    t1 = cycle;
    request(a, g + 16'd40);
    cycles(40);
    expect_grants(a, t1, g + 16'd40, 0, 0, 1, 1, "duplicated request, repeated once more");
    read_expect(ADDR_STATE + 16'(a), state_word(4'd15, 12'd0, g + 16'd40, g, g), "duplicated request: A's word");

    // A's admission read finds the bank read by a header in every cycle. The
    // read may wait 8 cycles before it holds the bank at C1, so it is bounded.
    step("write giving A demand, data for A, then data for the rest of the bank in every cycle");
    a = trace_sender(41, 3);
    g = 16'd7100;
    write_state(a, 4'd15, 12'd0, g, g, g);
    for (int j = 0; j < 8; j++)
      write_state(trace_sender(30 + j, 3), 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
    trace_begin();
    t0 = trace_base;
    send_at(0, config_desc(1'b1, ADDR_STATE + 16'(a), 8'd6, state_word(4'd15, 12'd4, g, g, g), junk()));
    send_at(3, data_desc(11'(a), 16'd1, g, 5'd1, junk()));
    for (int i = 0; i < 200; i++)
      send(data_desc(11'(trace_sender(30 + i % 8, 3)), 16'(i), 16'(i / 8), 5'd1, junk()));
    t1 = -1;
    while (t1 < 0 && cycle < t0 + 300) begin
      @(posedge core_clk);
      foreach (grant_log[i])
        if (t1 < 0 && grant_log[i].sender == 11'(a) && grant_log[i].at >= t0)
          t1 = grant_log[i].at;
    end
    $display("rce_tb: cycle %0d: first grant of sender %0d at edge a + %0d, %0d headers still queued",
             cycle, a, t1 - t0, header_queue.size());
    if (t1 < 0 || t1 - t0 > ADMISSION_BOUND)
      fail($sformatf("sender %0d given demand at edge %0d first granted at %0d, bound a + %0d",
                     a, t0, t1, ADMISSION_BOUND));
    wait_responses();
    cycles(40);
    read_expect(ADDR_STATE + 16'(a), state_word(4'd15, 12'd0, g + 16'd4, g + 16'd1, g + 16'd1),
                "admission under a stream of data: A's word");
  endtask

  // Hazards
  task automatic test_hazards();
    int s0;
    int p;
    max_cycles = 16000;
    power_on();
    junk_reserved = 1'b1;
    write_reg(ADDR_CTRL, 64'd1);
    write_reg(ADDR_IDLE_LIMIT, 64'd64);
    write_reg(ADDR_RESIDENCY_LIMIT, 64'd512);
    idle_stretch();
    model_traces();

    s0 = 9;
    write_state(s0, 4'd15, 12'd0, 16'd1000, 16'd1000, 16'd1000);
    wait_responses();
    for (int distance = 1; distance <= 3; distance++) begin
      for (int k = 0; k < 48; k++) begin
        send(random_op(s0));
        for (int f = 1; f < distance; f++)
          send(random_op(16 * k + 2 * f + 2));
      end
      wait_responses();
    end

    step("state write at distances 1 to 3");
    for (int distance = 1; distance <= 3; distance++) begin
      bit [15:0] g;
      wait_responses();
      cycles(120);
      g = model.credit[s0] + (model.has_demand(s0) ? 16'd20000 : 16'd0);
      write_state(s0, 4'd15, 12'd24, g, g, g);
      for (int f = 1; f < distance; f++)
        send(random_op(100 + f));
      send(config_desc(1'b0, ADDR_STATE + 16'(s0), 8'd1, 64'd0, junk()));
      for (int f = 1; f < distance; f++)
        send(random_op(110 + f));
      send(data_desc(11'(s0), 16'd7, g, 5'd4, junk()));
      send(config_desc(1'b0, ADDR_STATE + 16'(s0), 8'd2, 64'd0, junk()));
    end
    wait_responses();

    step("bank conflicts");
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 32; k++)
        send(random_op(8 * k + 3));
      wait_responses();
    end

    step("request-to-send during retirement");
    write_reg(ADDR_QUANTUM, 64'd16);
    clear_wait_marks();
    for (int d = 0; d < 16; d++) begin
      int s;
      int n;
      for (int repeat_edge = 0; repeat_edge < 2; repeat_edge++) begin
        // The random ops above may have left a sender of this range with
        // demand, which a write of its state word would race
        s = spread(600, 2 * d + repeat_edge);
        while (model.has_demand(s))
          s = (s + 1) % SENDERS;
        write_state(s, 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
        wait_sent();
        cycles(20);
        request(s, 16'd4);
        n = 0;
        while (asked_at[s] < 0) begin
          @(posedge core_clk);
          if (++n > 1000)
            timeout("a request-to-send");
        end
        cycles(d);
        request(s, repeat_edge ? 16'd4 : 16'd12);
      end
    end
    drain(100);

    step("scheduler and header ops on one bank");
    write_reg(ADDR_QUANTUM, 64'd4);
    traffic_records = 4;
    for (int k = 40; k < 64; k++) begin
      write_state(8 * k + 2, 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
      traffic_on[8 * k + 2] = 1'b1;
    end
    for (int t = 0; t < 500; t++) begin
      int s;
      int pick;
      if (header_queue.size() < 2) begin
        s = 8 * random_range(40, 63) + 2;
        pick = random_range(0, 9);
        if (pick < 5)
          request(s, model.target[s] + 16'd4);
        else if (pick < 7)
          send(config_desc(1'b0, ADDR_STATE + 16'(s), 8'(t), 64'd0, junk()));
        else if (pick < 8)
          send(config_desc(1'b0, ADDR_BITMAP + 16'(s), 8'(t), 64'd0, junk()));
        else
          send(random_data_for(s, 0, 63));
      end
      @(posedge core_clk);
    end
    for (int k = 40; k < 64; k++)
      traffic_on[8 * k + 2] = 1'b0;
    drain(100);

    step("admission into a busy bank");
    write_reg(ADDR_RESIDENCY_LIMIT, 64'd300);
    junk_reserved = 1'b0;
    for (int k = 128; k < 192; k++) begin
      write_state(8 * k, 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
      traffic_on[8 * k] = 1'b1;
      request(8 * k, 16'd3000);
    end
    wait_sent();
    cycles(250);
    clear_wait_marks();
    p = 8 * 200;
    request(p, 16'd8);
    cycles(1200);
    check_wait_bound(p, 300 + 800, "pending sender of a busy bank");
    for (int k = 128; k < 192; k++)
      traffic_on[8 * k] = 1'b0;
    drain(450);
    final_reads();
  endtask

  // Configuration
  task automatic test_config();
    bit [15:0] unused [13];
    bit [63:0] words [24];
    bit [63:0] maps [24];
    bit [63:0] word0;
    bit [63:0] map0;
    int s;
    max_cycles = 16000;
    power_on();

    read_expect(ADDR_CTRL, 64'd0, "CTRL", 1'b1);
    read_expect(ADDR_QUANTUM, 64'd16, "QUANTUM", 1'b1);
    read_expect(ADDR_IDLE_LIMIT, 64'd256, "IDLE_LIMIT", 1'b1);
    read_expect(ADDR_RESIDENCY_LIMIT, 64'd4096, "RESIDENCY_LIMIT");
    read_expect(ADDR_BAD_DESC_COUNT, 64'd0, "BAD_DESC_COUNT");
    read_expect(ADDR_DISABLED_DROP_COUNT, 64'd0, "DISABLED_DROP_COUNT");
    junk_reserved = 1'b1;

    step("global registers");
    write_reg(ADDR_CTRL, '1);
    read_expect(ADDR_CTRL, 64'd1, "CTRL after writing ones");
    write_reg(ADDR_CTRL, 64'd0);
    read_expect(ADDR_CTRL, 64'd0, "CTRL after writing 0");
    write_reg(ADDR_QUANTUM, '1);
    read_expect(ADDR_QUANTUM, 64'h1f, "QUANTUM after writing ones");
    write_reg(ADDR_QUANTUM, 64'd0);
    read_expect(ADDR_QUANTUM, 64'd0, "QUANTUM after writing 0");
    write_reg(ADDR_QUANTUM, 64'd20);
    read_expect(ADDR_QUANTUM, 64'd20, "QUANTUM after writing 20");
    write_reg(ADDR_IDLE_LIMIT, 64'ha5a5_5a5a_1234_beef);
    read_expect(ADDR_IDLE_LIMIT, 64'hbeef, "IDLE_LIMIT");
    write_reg(ADDR_RESIDENCY_LIMIT, 64'h0f0f_f0f0_8765_4321);
    read_expect(ADDR_RESIDENCY_LIMIT, 64'h4321, "RESIDENCY_LIMIT");
    write_reg(ADDR_IDLE_LIMIT, 64'd64);
    write_reg(ADDR_RESIDENCY_LIMIT, 64'd512);
    write_reg(ADDR_QUANTUM, 64'd16);
    idle_stretch();

    step("read-only counters");
    write_reg(ADDR_BAD_DESC_COUNT, 64'h55);
    write_reg(ADDR_DISABLED_DROP_COUNT, 64'h66);
    read_expect(ADDR_BAD_DESC_COUNT, 64'd0, "BAD_DESC_COUNT after a write");
    read_expect(ADDR_DISABLED_DROP_COUNT, 64'd0, "DISABLED_DROP_COUNT after a write");
    write_reg(ADDR_CTRL, 64'd1);
    for (int i = 0; i < 3; i++)
      send({2'd3, 126'(junk())});
    send(data_desc(11'd5, 16'd1, 16'd0, 5'd0, junk()));
    send(data_desc(11'd5, 16'd2, 16'd0, 5'd17, junk()));
    send(data_desc(11'd5, 16'd3, 16'd0, 5'd31, junk()));
    read_expect(ADDR_BAD_DESC_COUNT, 64'd6, "BAD_DESC_COUNT after six bad descriptors");
    write_reg(ADDR_CTRL, 64'd0);
    for (int i = 0; i < 5; i++)
      send(data_desc(11'(i), 16'(i), 16'd0, 5'd4, junk()));
    for (int i = 0; i < 4; i++)
      request(i, 16'd20);
    send({2'd3, 126'(junk())});
    send(data_desc(11'd5, 16'd4, 16'd0, 5'd0, junk()));
    send(data_desc(11'd5, 16'd5, 16'd0, 5'd20, junk()));
    read_expect(ADDR_DISABLED_DROP_COUNT, 64'd9, "DISABLED_DROP_COUNT after nine drops");
    read_expect(ADDR_BAD_DESC_COUNT, 64'd9, "BAD_DESC_COUNT with bad descriptors while disabled");
    read_expect(ADDR_STATE + 16'd2, 64'd0, "state word after a dropped request");
    write_reg(ADDR_CTRL, 64'd1);

    step("state words and bitmaps");
    for (int i = 0; i < 24; i++) begin
      s = spread(77, i);
      words[i] = random64();
      words[i][59:48] = 12'd0;
      maps[i] = random64();
      write_reg(ADDR_STATE + 16'(s), words[i]);
      write_reg(ADDR_BITMAP + 16'(s), maps[i]);
    end
    for (int i = 0; i < 24; i++) begin
      s = spread(77, i);
      read_expect(ADDR_STATE + 16'(s), words[i], "state word read back");
      read_expect(ADDR_BITMAP + 16'(s), maps[i], "bitmap read back");
    end
    for (int k = 0; k < 96; k++)
      send(random_data_for(spread(77, k % 24), -8, 72));
    for (int i = 0; i < 24; i++) begin
      send(config_desc(1'b0, ADDR_STATE + 16'(spread(77, i)), 8'(i), 64'd0, junk()));
      send(config_desc(1'b0, ADDR_BITMAP + 16'(spread(77, i)), 8'(i), 64'd0, junk()));
    end
    wait_responses();

    // Senders 0 and 2047 hold values that an alias of 0x1800 or 0x2800 would show
    step("unused addresses");
    unused = '{16'h0004, 16'h000f, 16'h0012, 16'h00ff, 16'h0fff, 16'h1800, 16'h1fff,
               16'h2800, 16'h2fff, 16'h3000, 16'h4000, 16'h8000, 16'hffff};
    word0 = state_word(4'd3, 12'd0, 16'h1111, 16'h2222, 16'h2000);
    map0 = 64'h0123_4567_89ab_cdef;
    write_reg(ADDR_STATE, word0);
    write_reg(ADDR_BITMAP, map0);
    write_reg(ADDR_STATE + 16'd2047, word0);
    foreach (unused[i])
      read_expect(unused[i], 64'd0, $sformatf("unused address %04h", unused[i]));
    foreach (unused[i])
      write_reg(unused[i], random64());
    read_expect(ADDR_CTRL, 64'd1, "CTRL after writes to unused addresses");
    read_expect(ADDR_QUANTUM, 64'd16, "QUANTUM after writes to unused addresses");
    read_expect(ADDR_IDLE_LIMIT, 64'd64, "IDLE_LIMIT after writes to unused addresses");
    read_expect(ADDR_RESIDENCY_LIMIT, 64'd512, "RESIDENCY_LIMIT after writes to unused addresses");
    read_expect(ADDR_STATE, word0, "sender 0 after writes to unused addresses");
    read_expect(ADDR_BITMAP, map0, "bitmap 0 after writes to unused addresses");
    read_expect(ADDR_STATE + 16'd2047, word0, "sender 2047 after writes to unused addresses");
    read_expect(ADDR_BAD_DESC_COUNT, 64'd9, "BAD_DESC_COUNT after writes to unused addresses");
    foreach (unused[i])
      read_expect(unused[i], 64'd0, $sformatf("unused address %04h after a write", unused[i]));

    step("write giving demand");
    s = 333;
    write_state(s, 4'd15, 12'd20, 16'd100, 16'd100, 16'd100);
    cycles(200);
    read_expect(ADDR_STATE + 16'(s), state_word(4'd15, 12'd0, 16'd120, 16'd100, 16'd100),
                "sender given demand by a write");

    // The pending set keeps its bits in groups of 32 sender IDs
    // Each sender is granted 4 records, waits for data at its limit, and gets the
    // other 4 once the data arrives. It is admitted once.
    step("writes giving demand, one sender in each group of the pending set");
    for (int group = 0; group < 64; group++) begin
      s = 32 * group + (group + 12) % 32;
      write_state(s, 4'd0, 12'd8, 16'd100, 16'd100, 16'd100);
      cycles(30);
      send(data_desc(11'(s), 16'd1, 16'd100, 5'd4, junk()));
    end
    wait_responses();
    cycles(100);
    for (int group = 0; group < 64; group++)
      read_expect(ADDR_STATE + 16'(32 * group + (group + 12) % 32),
                  state_word(4'd0, 12'd0, 16'd108, 16'd104, 16'd104), $sformatf("sender of group %0d given demand", group));

    // Each read evicts the entry and returns the credit edge that its write-back captured
    step("reads of a resident sender");
    write_reg(ADDR_QUANTUM, 64'd8);
    traffic_records = 8;
    s = 444;
    write_state(s, 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
    traffic_on[s] = 1'b1;
    request(s, 16'd3000);
    cycles(60);
    for (int i = 0; i < 40; i++) begin
      send(config_desc(1'b0, ADDR_STATE + 16'(s), 8'(i), 64'd0, junk()));
      if (i % 4 == 1)
        request(s, model.target[s] + 16'd8);
      if (i % 4 == 2)
        request(s, model.target[s]);
      cycles(random_range(2, 12));
    end
    traffic_on[s] = 1'b0;

    step("write to a resident sender");
    s = 555;
    write_state(s, 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
    traffic_on[s] = 1'b1;
    request(s, 16'd2000);
    cycles(80);
    write_state(s, 4'd15, 12'd40, 16'd30000, 16'd30000, 16'd30000);
    send(config_desc(1'b0, ADDR_STATE + 16'(s), 8'd9, 64'd0, junk()));
    cycles(200);
    traffic_on[s] = 1'b0;
    drain(64);
    read_expect(ADDR_STATE + 16'(s), state_word(4'd15, 12'd0, 16'd30040, 16'd30040, 16'd30040),
                "sender after a write while resident");

    step("QUANTUM values");
    for (int i = 0; i < 5; i++) begin
      int quanta [5];
      int sizes [5];
      quanta = '{0, 3, 17, 31, 16};
      sizes = '{16, 3, 16, 16, 16};
      s = 700 + i;
      write_reg(ADDR_QUANTUM, 64'(quanta[i]));
      cycles(50);
      write_state(s, 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
      request(s, 16'd40);
      cycles(60);
      if (first_grant_size(s) != sizes[i])
        fail($sformatf("QUANTUM %0d: first grant of %0d records, expected %0d",
                       quanta[i], first_grant_size(s), sizes[i]));
    end

    step("QUANTUM changes under grants");
    s = 666;
    write_state(s, 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
    traffic_records = 16;
    traffic_on[s] = 1'b1;
    request(s, 16'd1500);
    cycles(100);
    write_reg(ADDR_QUANTUM, 64'd3);
    cycles(150);
    write_reg(ADDR_QUANTUM, 64'd0);
    cycles(150);
    write_reg(ADDR_QUANTUM, 64'd17);
    cycles(150);
    traffic_on[s] = 1'b0;
    drain(100);
    final_reads();
  endtask

  // Window
  task automatic test_window();
    int s;
    max_cycles = 12000;
    power_on();
    write_reg(ADDR_CTRL, 64'd1);
    idle_stretch();
    junk_reserved = 1'b1;
    keep_acks = 1'b1;

    step("data example");
    s = 100;
    write_state(s, 4'd0, 12'd0, 16'd100, 16'd100, 16'd100);
    send(data_desc(11'(s), 16'd1, 16'd104, 5'd4, junk()), 1'b1);
    check_last_ack(s, 16'd1, 16'd100, 64'hf0, 1'b0, 1'b0, "records 104 to 107");
    read_expect(ADDR_STATE + 16'(s), state_word(4'd0, 12'd0, 16'd100, 16'd108, 16'd100), "consumed edge 108");
    send(data_desc(11'(s), 16'd2, 16'd100, 5'd4, junk()), 1'b1);
    check_last_ack(s, 16'd2, 16'd108, 64'd0, 1'b0, 1'b0, "records 100 to 103");
    send(data_desc(11'(s), 16'd3, 16'd96, 5'd4, junk()));
    check_last_ack(s, 16'd3, 16'd108, 64'd0, 1'b1, 1'b0, "records 96 to 99");
    read_expect(ADDR_STATE + 16'(s), state_word(4'd0, 12'd0, 16'd100, 16'd108, 16'd108), "base 108");

    step("request-to-send example");
    s = 200;
    write_reg(ADDR_QUANTUM, 64'd16);
    write_state(s, 4'd7, 12'd0, 16'd0, 16'd0, 16'd0);
    request(s, 16'd40);
    cycles(60);
    if (grants_to(s, 16'd16, 16) != 1 || grants_to(s, 16'd32, 16) != 1)
      fail("request to 40: grants to 16 and 32 not seen once each");
    read_expect(ADDR_STATE + 16'(s), state_word(4'd7, 12'd8, 16'd32, 16'd0, 16'd0), "G 32 and D 8");
    request(s, 16'd40);
    cycles(60);
    if (grants_to(s, 16'd32, 0) < 1)
      fail("repeated request to 40: no size-0 grant with edge 32");
    read_expect(ADDR_STATE + 16'(s), state_word(4'd7, 12'd8, 16'd32, 16'd0, 16'd0), "repeat leaves D 8");
    send(data_desc(11'(s), 16'd1, 16'd0, 5'd16, junk()));
    send(data_desc(11'(s), 16'd2, 16'd16, 5'd16, junk()));
    cycles(60);
    read_expect(ADDR_STATE + 16'(s), state_word(4'd7, 12'd0, 16'd40, 16'd32, 16'd32), "grants end at 40");
    if (grants_to(s, 16'd40, 8) != 1)
      fail("request to 40: last grant of 8 not seen");

    // The sender loses the grant to 832 and repeats its request. It adds nothing, so
    // a size-0 grant at 832 tells the sender its credit edge.
    step("lost grant");
    s = 310;
    write_state(s, 4'd15, 12'd0, 16'd800, 16'd800, 16'd800);
    wait_sent();
    lossy_sender = s;
    lossy_heard = 16'd800;
    lossy_edge = 16'd832;
    lossy_armed = 1'b1;
    traffic_records = 16;
    traffic_on[s] = 1'b1;
    request(s, 16'd832);
    cycles(80);
    if (lost_grants != 1)
      fail("lost grant: no grant to 832 was dropped");
    read_expect(ADDR_STATE + 16'(s), state_word(4'd15, 12'd0, 16'd832, 16'd816, 16'd816), "sender after the lost grant");
    begin
      longint t1;
      t1 = cycle;
      request(s, 16'd832);
      cycles(80);
      expect_grants(s, t1, 16'd832, 0, 0, 1, 1, "request repeated after the lost grant");
    end
    wait_responses();
    read_expect(ADDR_STATE + 16'(s), state_word(4'd15, 12'd0, 16'd832, 16'd832, 16'd832), "sender after the recovery");
    traffic_on[s] = 1'b0;
    lossy_sender = -1;

    // A request 5,000 records ahead gives the saturated demand 4,095. The
    // repeats come while the window and the limit are full, so each is judged
    // against the credit edge already granted: first it raises D back to 4,095,
    // then it adds nothing and is answered by a size-0 grant.
    step("demand saturation");
    s = 320;
    write_state(s, 4'd15, 12'd0, 16'd1000, 16'd1000, 16'd1000);
    wait_sent();
    begin
      longint t1;
      t1 = cycle;
      request(s, 16'd6000);
      cycles(60);
      expect_grants(s, t1, 16'd1000, 64, 64, 0, 0, "request 5,000 ahead of the credit edge");
      read_expect(ADDR_STATE + 16'(s), state_word(4'd15, 12'd4031, 16'd1064, 16'd1000, 16'd1000),
                  "saturated demand after the window filled");
      t1 = cycle;
      settled_request_to(s, 16'd6000);
      cycles(40);
      expect_grants(s, t1, 16'd1064, 0, 0, 0, 0, "repeat 4,936 ahead of the credit edge");
      read_expect(ADDR_STATE + 16'(s), state_word(4'd15, 12'd4095, 16'd1064, 16'd1000, 16'd1000),
                  "repeat raises the demand to 4,095");
      t1 = cycle;
      settled_request_to(s, 16'd6000);
      cycles(40);
      expect_grants(s, t1, 16'd1064, 0, 0, 1, 1, "repeat at the saturated demand");
      read_expect(ADDR_STATE + 16'(s), state_word(4'd15, 12'd4095, 16'd1064, 16'd1000, 16'd1000),
                  "repeat at the saturated demand leaves it");

      // The data of the first 64 records frees the window for 64 more
      t1 = cycle;
      for (int i = 0; i < 4; i++)
        send(data_desc(11'(s), 16'(i + 1), 16'd1000 + 16'(16 * i), 5'd16, junk()));
      cycles(80);
      expect_grants(s, t1, 16'd1064, 64, 64, 0, 0, "grants after the data");
      read_expect(ADDR_STATE + 16'(s), state_word(4'd15, 12'd4031, 16'd1128, 16'd1064, 16'd1064),
                  "saturated demand after the second window");

      // 4,096 ahead saturates; 32,767 ahead saturates and adds nothing; 32,768
      // ahead is behind by the sign of the difference and adds nothing
      t1 = cycle;
      settled_request_to(s, 16'd1128 + 16'd4096);
      settled_request_to(s, 16'd1128 + 16'd32767);
      settled_request_to(s, 16'd1128 + 16'd32768);
      cycles(40);
      expect_grants(s, t1, 16'd1128, 0, 0, 2, 2, "requests 4,096, 32,767 and 32,768 ahead");
      read_expect(ADDR_STATE + 16'(s), state_word(4'd15, 12'd4095, 16'd1128, 16'd1064, 16'd1064),
                  "demand after requests at the ends of the range");
    end

    step("duplicates and window edges");
    s = 301;
    write_state(s, 4'd0, 12'd0, 16'd500, 16'd500, 16'd500);
    send(data_desc(11'(s), 16'd1, 16'd500, 5'd8, junk()));
    check_last_ack(s, 16'd1, 16'd508, 64'd0, 1'b0, 1'b0, "records 500 to 507");
    send(data_desc(11'(s), 16'd2, 16'd500, 5'd8, junk()));
    check_last_ack(s, 16'd2, 16'd508, 64'd0, 1'b1, 1'b0, "records 500 to 507 again");
    send(data_desc(11'(s), 16'd3, 16'd503, 5'd8, junk()));
    check_last_ack(s, 16'd3, 16'd511, 64'd0, 1'b1, 1'b0, "records 503 to 510");
    send(data_desc(11'(s), 16'd4, 16'd575, 5'd1, junk()));
    check_last_ack(s, 16'd4, 16'd511, 64'd0, 1'b0, 1'b1, "record 575");
    send(data_desc(11'(s), 16'd5, 16'd571, 5'd8, junk()));
    check_last_ack(s, 16'd5, 16'd511, 64'hf000_0000_0000_0000, 1'b0, 1'b1, "records 571 to 578");
    send(data_desc(11'(s), 16'd6, 16'd521, 5'd16, junk()));
    send(data_desc(11'(s), 16'd7, 16'd511, 5'd10, junk()));
    check_last_ack(s, 16'd7, 16'd537, 64'h0000_003c_0000_0000, 1'b0, 1'b0, "records 511 to 520");
    read_expect(ADDR_STATE + 16'(s), state_word(4'd0, 12'd0, 16'd500, 16'd575, 16'd537), "consumed edge 575");

    step("wraparound");
    s = 302;
    write_state(s, 4'd0, 12'd0, 16'd65530, 16'd65530, 16'd65530);
    send(data_desc(11'(s), 16'd1, 16'd2, 5'd4, junk()));
    check_last_ack(s, 16'd1, 16'd65530, 64'hf00, 1'b0, 1'b0, "records 2 to 5 past the wrap");
    send(data_desc(11'(s), 16'd2, 16'd65530, 5'd8, junk()));
    check_last_ack(s, 16'd2, 16'd6, 64'd0, 1'b0, 1'b0, "records 65530 to 1");
    send(data_desc(11'(s), 16'd3, 16'd65534, 5'd16, junk()));
    check_last_ack(s, 16'd3, 16'd14, 64'd0, 1'b1, 1'b0, "records 65534 to 13");
    read_expect(ADDR_STATE + 16'(s), state_word(4'd0, 12'd0, 16'd65530, 16'd14, 16'd14), "after the wrap");
    s = 305;
    write_state(s, 4'd15, 12'd0, 16'd65530, 16'd65530, 16'd65530);
    request(s, 16'd10);
    cycles(40);
    read_expect(ADDR_STATE + 16'(s), state_word(4'd15, 12'd0, 16'd10, 16'd65530, 16'd65530),
                "credit edge across the wrap");

    step("whole window filled");
    s = 306;
    write_state(s, 4'd0, 12'd0, 16'd700, 16'd700, 16'd700);
    send(data_desc(11'(s), 16'd1, 16'd701, 5'd16, junk()));
    send(data_desc(11'(s), 16'd2, 16'd733, 5'd16, junk()));
    send(data_desc(11'(s), 16'd3, 16'd717, 5'd16, junk()));
    send(data_desc(11'(s), 16'd4, 16'd749, 5'd15, junk()));
    check_last_ack(s, 16'd4, 16'd700, 64'hffff_ffff_ffff_fffe, 1'b0, 1'b0, "records 701 to 763");
    send(data_desc(11'(s), 16'd5, 16'd700, 5'd1, junk()));
    check_last_ack(s, 16'd5, 16'd764, 64'd0, 1'b0, 1'b0, "record 700 completes the window");

    step("consumed edge behind the base");
    s = 304;
    write_state(s, 4'd0, 12'd0, 16'd1000, 16'd900, 16'd1000);
    send(data_desc(11'(s), 16'd1, 16'd1002, 5'd2, junk()));
    check_last_ack(s, 16'd1, 16'd1000, 64'hc, 1'b0, 1'b0, "records 1002 and 1003");
    read_expect(ADDR_STATE + 16'(s), state_word(4'd0, 12'd0, 16'd1000, 16'd900, 16'd1000), "consumed edge 900");

    step("offsets at the ends of the range");
    s = 303;
    write_state(s, 4'd0, 12'd0, 16'h1000, 16'h1000, 16'h1000);
    send(data_desc(11'(s), 16'd1, 16'h9000, 5'd3, junk()));
    check_last_ack(s, 16'd1, 16'h1000, 64'd0, 1'b1, 1'b0, "offset -32768");
    send(data_desc(11'(s), 16'd2, 16'h8fff, 5'd1, junk()));
    check_last_ack(s, 16'd2, 16'h1000, 64'd0, 1'b0, 1'b1, "offset 32767");
    send(data_desc(11'(s), 16'd3, 16'h1000 + 16'd32760, 5'd16, junk()));
    check_last_ack(s, 16'd3, 16'h1000, 64'd0, 1'b0, 1'b1, "offsets 32760 to 32775");
    send(data_desc(11'(s), 16'd4, 16'h0fff, 5'd2, junk()));
    check_last_ack(s, 16'd4, 16'h1001, 64'd0, 1'b1, 1'b0, "records 0fff and 1000");

    // The limit space comes from the signed difference G - C and the window
    // space from G - B, each on its own, and a credit edge far behind both is
    // granted up to B + 64
    step("credit edges far from base and consumed");
    begin
      longint t1;
      int r;
      t1 = cycle;
      write_state(330, 4'd15, 12'd100, 16'h3000, 16'hbf00, 16'h4000);
      write_state(331, 4'd15, 12'd100, 16'h803f, 16'h0000, 16'h8000);
      write_state(332, 4'd15, 12'd1000, 16'h0c00, 16'h1000, 16'h1000);
      wait_sent();
      cycles(300);
      expect_grants(330, t1, 16'h3000, 0, 0, 0, 0, "G 28,928 ahead of C");
      expect_grants(331, t1, 16'h803f, 1, 1, 0, 0, "G 63 ahead of B and 32,705 behind C");
      expect_grants(332, t1, 16'h0c00, 1000, 1000, 0, 0, "G 1,024 behind B and C");

      // The sender sends 250 records beyond its credit while its first grants
      // wait in the link, so its entry sees G fall 218 behind B
      r = 333;
      t1 = cycle;
      gnt_hold_low = 1'b1;
      write_state(r, 4'd15, 12'd2000, 16'h1000, 16'h1000, 16'h1000);
      wait_sent();
      cycles(40);
      for (int i = 0; i < 25; i++)
        send(data_desc(11'(r), 16'(i + 1), 16'h1000 + 16'(10 * i), 5'd10, junk()));
      wait_responses();
      gnt_hold_low = 1'b0;
      cycles(200);
      expect_grants(r, t1, 16'h1000, 314, 314, 0, 0, "G 218 behind B in a resident entry");
    end

    step("bad counts and disabled");
    send(data_desc(11'(s), 16'd5, 16'h1001, 5'd0, junk()));
    send(data_desc(11'(s), 16'd6, 16'h1001, 5'd17, junk()));
    write_reg(ADDR_CTRL, 64'd0);
    for (int i = 0; i < 3; i++)
      send(data_desc(11'(s), 16'(7 + i), 16'h1001, 5'd4, junk()));
    write_reg(ADDR_CTRL, 64'd1);
    read_expect(ADDR_BAD_DESC_COUNT, 64'd2, "BAD_DESC_COUNT");
    read_expect(ADDR_DISABLED_DROP_COUNT, 64'd3, "DISABLED_DROP_COUNT");

    step("random records around the window");
    for (int i = 0; i < 32; i++) begin
      bit [15:0] b;
      b = 16'(random64());
      write_state(spread(400, i), 4'(random64()), 12'd0, b, b, b);
    end
    for (int k = 0; k < 700; k++) begin
      int r;
      s = spread(400, random_range(0, 31));
      r = random_range(0, 99);
      if (r < 84)
        send(random_data_for(s, -70, 90));
      else if (r < 89)
        send(config_desc(1'b1, ADDR_BITMAP + 16'(s), 8'(k), random64() & random64(), junk()));
      else if (r < 95)
        send(config_desc(1'b0, ADDR_STATE + 16'(s), 8'(k), 64'd0, junk()));
      else
        send(config_desc(1'b0, ADDR_BITMAP + 16'(s), 8'(k), 64'd0, junk()));
      wait_queue_below(4);
    end
    wait_responses();
    final_reads();
  endtask

  // Backpressure
  task automatic test_backpressure();
    max_cycles = 14000;
    power_on();
    write_reg(ADDR_QUANTUM, 64'd8);
    write_reg(ADDR_IDLE_LIMIT, 64'd64);
    write_reg(ADDR_RESIDENCY_LIMIT, 64'd256);
    write_reg(ADDR_CTRL, 64'd1);
    idle_stretch();
    traffic_records = 8;
    for (int i = 0; i < 96; i++) begin
      int s;
      s = spread(50, i);
      write_state(s, 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
      traffic_on[s] = 1'b1;
      request(s, 16'd160);
    end
    wait_sent();

    ack_ready_pct = 50;
    gnt_ready_pct = 50;
    cycles(800);
    ack_ready_pct = 100;
    gnt_ready_pct = 100;

    hdr_ready_fell = 1'b0;
    ack_hold_low = 1'b1;
    for (int i = 0; i < 200; i++)
      send(config_desc(1'b0, ADDR_STATE + 16'(spread(50, i % 96)), 8'(i), 64'd0, junk()));
    cycles(300);
    if (!hdr_ready_fell)
      fail("hdr_ready never fell while acknowledgments were held back");
    ack_hold_low = 1'b0;
    cycles(200);

    gnt_hold_low = 1'b1;
    cycles(300);
    gnt_hold_low = 1'b0;
    cycles(100);

    ack_hold_low = 1'b1;
    gnt_hold_low = 1'b1;
    cycles(200);
    ack_hold_low = 1'b0;
    gnt_hold_low = 1'b0;

    ack_ready_pct = 20;
    gnt_ready_pct = 20;
    cycles(600);
    ack_ready_pct = 100;
    gnt_ready_pct = 100;

    for (int i = 0; i < 96; i++)
      traffic_on[spread(50, i)] = 1'b0;
    drain(300);
    final_reads();
  endtask

  // Active-set overflow
  function automatic int waiting_sender(int group);
    int s;
    for (int c = 20; c < 52; c++) begin
      s = 32 * group + c % 32;
      if (!(s < 576 && s % 9 == 0) && s != 630
          && !(s % 9 == 4 && (s <= 319 || (s >= 652 && s <= 1003) || s >= 1800)))
        return s;
    end
    return 32 * group + 20;
  endfunction

  // Senders of one bank for the admission order with every entry taken
  function automatic int scarce_sender(int i);
    return 1045 + 8 * i;
  endfunction

  // Senders of the active-set steps below: IDs 0 to 15 of groups of 32 from
  // 1088 on, clear of the other senders of this run
  function automatic int fresh_sender(int n);
    return 1088 + 32 * (n / 16) + n % 16;
  endfunction

  // An entry that has been ineligible for IDLE_LIMIT cycles gives way to a
  // pending sender, wherever it sits. The other entries stay eligible, so only
  // that one can. Entries are taken lowest first, and every round ends with all
  // of them retired, so a round also finds any entry that failed to retire.
  task automatic idle_entry_every_position();
    // From the request: 6 until the new IDLE_LIMIT reloads the deadlines, 32 of
    // it, 12 for the write-back and the admission read, up to 32 picks of a full
    // set and 4 for the link, with 10 to spare
    localparam int WAITING_BOUND = 96;
    int stuck;
    int waiting;
    step("an ineligible entry gives way, at each position of the active set");
    stuck = fresh_sender(95);
    write_reg(ADDR_IDLE_LIMIT, 64'hffff);
    write_reg(ADDR_RESIDENCY_LIMIT, 64'hffff);

    // The last sender admitted lies between the stuck sender and the waiting ones,
    // so each waiting sender comes first in the round-robin order
    write_state(fresh_sender(96), 4'd15, 12'd1, 16'd0, 16'd0, 16'd0);
    cycles(60);

    for (int position = 0; position < ACTIVE_ENTRIES; position++) begin
      bit [15:0] x;
      int busy;
      x = 16'(1000 * position);
      waiting = fresh_sender(97 + position);
      write_reg(ADDR_IDLE_LIMIT, 64'hffff);
      write_reg(ADDR_QUANTUM, 64'd1);
      for (int i = 0; i < ACTIVE_ENTRIES - 1; i++)
        write_state(fresh_sender(64 + i), 4'd15, 12'd0, x, x, x);
      write_state(stuck, 4'd0, 12'd0, x + 16'd4, x, x);
      write_state(waiting, 4'd15, 12'd0, x, x, x);
      wait_sent();
      cycles(20);
      clear_wait_marks();
      busy = 0;
      for (int k = 0; k < ACTIVE_ENTRIES; k++) begin
        if (k == position)
          request(stuck, x + 16'd8);
        else begin
          request(fresh_sender(64 + busy), x + 16'd64);
          busy++;
        end
      end
      wait_sent();
      cycles(40);
      for (int i = 0; i < ACTIVE_ENTRIES - 1; i++)
        check_wait_bound(fresh_sender(64 + i), 60, $sformatf("busy sender, stuck entry at %0d,", position));
      request(waiting, x + 16'd4);
      write_reg(ADDR_IDLE_LIMIT, 64'd32);
      cycles(WAITING_BOUND + 20);
      $display("rce_tb: cycle %0d: stuck entry at %0d, waiting sender granted %0d cycles after its request",
               cycle, position, first_grant_at[waiting] - asked_at[waiting]);
      check_wait_bound(waiting, WAITING_BOUND, $sformatf("waiting sender, stuck entry at %0d,", position));

      write_reg(ADDR_QUANTUM, 64'd16);
      send(data_desc(11'(stuck), 16'(position), x, 5'd4, junk()));
      drain(40);
    end
  endtask

  // Every entry retires once nothing is pending, so a full set of new senders
  // finds a full set of free entries afterwards. Each sender takes 4 records at
  // its limit and holds its entry until its data arrives.
  task automatic every_entry_retires();
    step("every entry retires");
    write_reg(ADDR_IDLE_LIMIT, 64'hffff);
    write_reg(ADDR_RESIDENCY_LIMIT, 64'hffff);
    for (int i = 0; i < 2 * ACTIVE_ENTRIES; i++)
      write_state(fresh_sender(i), 4'd0, 12'd0, 16'd0, 16'd0, 16'd0);
    wait_sent();
    cycles(20);
    for (int round = 0; round < 2; round++) begin
      clear_wait_marks();
      for (int i = 0; i < ACTIVE_ENTRIES; i++)
        request(fresh_sender(ACTIVE_ENTRIES * round + i), 16'd8);
      wait_sent();
      cycles(60);
      for (int i = 0; i < ACTIVE_ENTRIES; i++)
        check_wait_bound(fresh_sender(ACTIVE_ENTRIES * round + i), 60, $sformatf("sender of full set %0d", round + 1));
      for (int i = 0; i < ACTIVE_ENTRIES; i++)
        send(data_desc(11'(fresh_sender(ACTIVE_ENTRIES * round + i)), 16'd1, 16'd0, 5'd4, junk()));
      wait_responses();
      drain(40);
      read_expect(ADDR_STATE + 16'(fresh_sender(ACTIVE_ENTRIES * round)), state_word(4'd0, 12'd0, 16'd8, 16'd4, 16'd4),
                  "retired sender");
    end
  endtask

  // Every entry is given up at once: a full set of ineligible senders reaches
  // RESIDENCY_LIMIT while 32 senders pend. Each entry is free from its write-back
  // on, and the pending senders take the freed entries in turn with the
  // write-backs still to come, so they are granted at the pace of the admission
  // reads and not after the whole set has been written back.
  task automatic expiry_refill();
    localparam int REFILL_WINDOW = 40;
    longint t0;
    int refilled;
    step("entries given up together are refilled as they free");
    write_reg(ADDR_IDLE_LIMIT, 64'hffff);
    write_reg(ADDR_RESIDENCY_LIMIT, 64'hffff);

    // The last sender admitted lies below the pending ones, which then come in
    // ID order ahead of the senders given up
    write_state(fresh_sender(130), 4'd15, 12'd1, 16'd0, 16'd0, 16'd0);
    for (int i = 0; i < ACTIVE_ENTRIES; i++) begin
      write_state(fresh_sender(131 + i), 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
      write_state(fresh_sender(131 + ACTIVE_ENTRIES + i), 4'd0, 12'd0, 16'd4, 16'd0, 16'd0);
    end
    wait_sent();
    cycles(20);
    for (int i = 0; i < ACTIVE_ENTRIES; i++)
      request(fresh_sender(131 + ACTIVE_ENTRIES + i), 16'd8);
    for (int i = 0; i < ACTIVE_ENTRIES; i++)
      request(fresh_sender(131 + i), 16'd8);
    wait_sent();
    cycles(40);
    clear_wait_marks();
    write_reg(ADDR_RESIDENCY_LIMIT, 64'd16);
    wait_sent();
    t0 = last_accept;
    cycles(16 + REFILL_WINDOW);
    refilled = 0;
    for (int i = 0; i < ACTIVE_ENTRIES; i++)
      if (first_grant_at[fresh_sender(131 + i)] >= 0)
        refilled++;
    $display("rce_tb: cycle %0d: %0d pending senders granted within %0d cycles of the residency change",
             cycle, refilled, cycle - t0);
    if (refilled < 3)
      fail($sformatf("only %0d of %0d pending senders granted in the %0d cycles after RESIDENCY_LIMIT fell to 16",
                     refilled, ACTIVE_ENTRIES, cycle - t0));
    for (int i = 0; i < ACTIVE_ENTRIES; i++)
      send(data_desc(11'(fresh_sender(131 + ACTIVE_ENTRIES + i)), 16'd1, 16'd0, 5'd4, junk()));
    drain(60);
    write_reg(ADDR_RESIDENCY_LIMIT, 64'hffff);
    write_reg(ADDR_QUANTUM, 64'd4);
  endtask

  task automatic test_overflow();
    int parked;
    max_cycles = 40000;
    power_on();
    write_reg(ADDR_QUANTUM, 64'd4);
    write_reg(ADDR_IDLE_LIMIT, 64'hffff);
    write_reg(ADDR_RESIDENCY_LIMIT, 64'hffff);
    write_reg(ADDR_CTRL, 64'd1);
    idle_stretch();

    step("silent senders fill the active set");
    clear_wait_marks();
    for (int i = 0; i < ACTIVE_ENTRIES; i++)
      request(spread(0, i), 16'd8);
    wait_sent();
    cycles(200);
    for (int i = 0; i < ACTIVE_ENTRIES; i++)
      if (first_grant_at[spread(0, i)] < 0)
        fail($sformatf("silent sender %0d (number %0d) not admitted to an active set of %0d entries",
                       spread(0, i), i + 1, ACTIVE_ENTRIES));

    // A asks with every entry taken, a write gives B demand and C asks right behind
    // it. No sender has been admitted in this run, so the round-robin order by ID
    // is A, B, C, and each waits for an entry of its own.
    step("admission order with every entry taken");
    for (int i = 0; i < 3; i++)
      write_state(scarce_sender(i), 4'd0, 12'd0, 16'd0, 16'd0, 16'd0);
    clear_wait_marks();
    trace_begin();
    send_at(0, rts_desc(11'(scarce_sender(0)), 16'd8, junk()));
    send_at(1, config_desc(1'b1, ADDR_STATE + 16'(scarce_sender(1)), 8'd1, state_word(4'd0, 12'd8, 16'd0, 16'd0, 16'd0), junk()));
    send_at(2, rts_desc(11'(scarce_sender(2)), 16'd8, junk()));
    cycles(80);
    for (int freed = 0; freed <= 3; freed++) begin
      for (int i = 0; i < 3; i++)
        if ((first_grant_at[scarce_sender(i)] >= 0) != (i < freed))
          fail($sformatf("sender %0d, number %0d of the three pending in ID order, granted %0d with %0d entries freed",
                         scarce_sender(i), i + 1, first_grant_at[scarce_sender(i)] >= 0, freed));
      if (freed < 3) begin
        traffic_on[spread(0, freed)] = 1'b1;
        send(data_desc(11'(spread(0, freed)), 16'd1, 16'd0, 5'd4, junk()));
        cycles(60);
      end
    end

    // A pending sender whose demand is written to 0 is dropped at admission. Its new
    // credit edge is far from the old one, so a grant of either is told apart.
    step("zero demand written to a pending sender");
    parked = spread(0, 70);
    request(parked, 16'd50);
    wait_sent();
    cycles(20);
    if (first_grant_at[parked] >= 0)
      fail("a sender beyond the active set was granted while silent senders held every entry");
    write_state(parked, 4'd0, 12'd0, 16'd20000, 16'd20000, 16'd20000);

    // One waiting sender in each group of 32 sender IDs
    step("eviction after IDLE_LIMIT");
    clear_wait_marks();
    traffic_records = 4;
    for (int k = 0; k < 64; k++) begin
      write_state(waiting_sender(k), 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
      traffic_on[waiting_sender(k)] = 1'b1;
      request(waiting_sender(k), 16'd16);
    end
    wait_sent();
    cycles(120);
    write_reg(ADDR_IDLE_LIMIT, 64'd64);
    for (int t = 0; t < 3000; t++) begin
      bit all_granted;
      all_granted = 1'b1;
      for (int k = 0; k < 64; k++)
        if (first_grant_at[waiting_sender(k)] < 0)
          all_granted = 1'b0;
      if (all_granted)
        break;
      @(posedge core_clk);
    end
    for (int k = 0; k < 64; k++)
      check_wait_bound(waiting_sender(k), 64 + 2500, "sender behind silent entries");

    step("silent senders finish");
    for (int i = 0; i < ACTIVE_ENTRIES; i++) begin
      traffic_on[spread(0, i)] = 1'b1;
      send(data_desc(11'(spread(0, i)), 16'd1, 16'd0, 5'd4, junk()));
    end
    for (int i = 0; i < 3; i++) begin
      traffic_on[scarce_sender(i)] = 1'b1;
      send(data_desc(11'(scarce_sender(i)), 16'd1, 16'd0, 5'd4, junk()));
    end
    cycles(300);

    for (int s = 0; s < SENDERS; s++)
      traffic_on[s] = 1'b0;
    every_entry_retires();
    idle_entry_every_position();
    expiry_refill();

    // Busy senders keep raising their request edges
    step("rotation after RESIDENCY_LIMIT");
    write_reg(ADDR_IDLE_LIMIT, 64'hffff);
    write_reg(ADDR_RESIDENCY_LIMIT, 64'd256);
    for (int i = 200; i < 264; i++) begin
      write_state(spread(0, i), 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
      traffic_on[spread(0, i)] = 1'b1;
      request(spread(0, i), 16'd150);
    end
    wait_sent();
    cycles(100);
    clear_wait_marks();
    for (int i = 300; i < 340; i++) begin
      write_state(spread(0, i), 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
      traffic_on[spread(0, i)] = 1'b1;
      request(spread(0, i), 16'd200);
    end
    for (int t = 0; t < 1200; t++) begin
      if (t % 8 == 0) begin
        int s;
        s = spread(0, random_range(200, 263));
        request(s, model.target[s] + 16'd24);
      end
      @(posedge core_clk);
    end
    for (int i = 300; i < 340; i++)
      check_wait_bound(spread(0, i), 2 * 256 + 600, "pending sender behind busy entries");

    for (int s = 0; s < SENDERS; s++)
      traffic_on[s] = 1'b0;
    write_reg(ADDR_IDLE_LIMIT, 64'd32);
    write_reg(ADDR_RESIDENCY_LIMIT, 64'd128);
    drain(300);
    final_reads();
  endtask

  // Pass-through
  task automatic test_passthru();
    int zero_before;
    max_cycles = 8000;
    power_on();
    write_reg(ADDR_CTRL, 64'd1);
    idle_stretch();
    background_stop = 1'b0;
    fork
      begin
        while (!background_stop) begin
          if (header_queue.size() < 2) begin
            int s;
            s = spread(700, random_range(0, 15));
            send(random_data_for(s, -4, 40));
          end
          @(posedge core_clk);
        end
      end
    join_none

    zero_before = pt_zero_beats;
    for (int length = 4; length <= 6; length++) begin
      for (int p = 0; p < 5; p++) begin
        pulse_dp_reset(length, 0.05 + 0.22 * p);
        repeat (random_range(3, 9)) @(posedge dp_clk);
      end
    end
    if (pt_zero_beats - zero_before < 15 * 4)
      fail($sformatf("only %0d sideband beats were zero across 15 pass-through resets",
                     pt_zero_beats - zero_before));

    step("core reset, then both");
    pulse_core_reset(4, 0.5);
    wait_ready();
    fork
      pulse_core_reset(4, 0.2);
      pulse_dp_reset(4, 0.7);
    join
    wait_ready();
    write_reg(ADDR_CTRL, 64'd1);
    cycles(200);
    background_stop = 1'b1;
    wait_responses();
    final_reads();
  endtask

  // Random mix
  task automatic test_random();
    bit [15:0] globals [8];
    longint last_state_write [SENDERS];
    int enable_after;
    max_cycles = 16000;
    power_on();
    junk_reserved = 1'b1;
    globals = '{ADDR_CTRL, ADDR_QUANTUM, ADDR_IDLE_LIMIT, ADDR_RESIDENCY_LIMIT, ADDR_BAD_DESC_COUNT,
                ADDR_DISABLED_DROP_COUNT, 16'h0005, 16'h3abc};
    write_reg(ADDR_QUANTUM, 64'(random_range(1, 16)));
    write_reg(ADDR_IDLE_LIMIT, 64'd48);
    write_reg(ADDR_RESIDENCY_LIMIT, 64'd200);
    write_reg(ADDR_CTRL, 64'd1);
    idle_stretch();
    traffic_records = 16;
    for (int i = 0; i < 128; i++) begin
      bit [15:0] b;
      int s;
      s = spread(1000, i);
      b = 16'(random64());
      last_state_write[s] = 0;
      write_state(s, 4'(random_range(0, 15)), 12'd0, b, b, b);
      traffic_on[s] = i < 64;
    end
    if (seed == 1) begin
      ack_ready_pct = 90;
      gnt_ready_pct = 90;
      header_gap_pct = 10;
    end else begin
      ack_ready_pct = 60;
      gnt_ready_pct = 50;
      header_gap_pct = 25;
    end
    enable_after = -1;

    for (int k = 0; k < 3000; k++) begin
      if (header_queue.size() < 2) begin
        int s;
        int r;
        s = spread(1000, random_range(0, 127));
        r = random_range(0, 999);
        if (enable_after == 0)
          write_reg(ADDR_CTRL, 64'd1);
        if (enable_after >= 0)
          enable_after--;
        if (r < 250)
          request(s, model.credit[s] + 16'(random_range(0, 120)));
        else if (r < 450)
          send(random_data_for(s, -20, 80));
        else if (r < 550)
          send(config_desc(1'b0, ADDR_STATE + 16'(s), 8'(k), 64'd0, junk()));
        else if (r < 630)
          send(config_desc(1'b0, ADDR_BITMAP + 16'(s), 8'(k), 64'd0, junk()));
        else if (r < 670)
          send(config_desc(1'b1, ADDR_BITMAP + 16'(s), 8'(k), random64() & random64(), junk()));
        else if (r < 700)
          send(config_desc(1'b0, globals[random_range(0, 7)], 8'(k), 64'd0, junk()));
        else if (r < 720)
          write_reg(ADDR_QUANTUM, 64'(random_range(0, 31)));
        else if (r < 730)
          write_reg(random_range(0, 1) ? ADDR_IDLE_LIMIT : ADDR_RESIDENCY_LIMIT, 64'(random_range(16, 300)));
        else if (r < 750)
          send({2'd3, 126'(junk())});
        else if (r < 755 && enable_after < 0) begin
          write_reg(ADDR_CTRL, 64'd0);
          enable_after = 20;
        end else if (r < 765 && !model.changing[s] && cycle - last_state_write[s] > 300) begin
          bit [15:0] g;
          bit [15:0] b;
          g = model.credit[s] + 16'd20000 + 16'(random_range(0, 5000));
          b = g - 16'(random_range(0, 40));
          last_state_write[s] = cycle;
          write_state(s, 4'(random_range(0, 15)), 12'(random_range(0, 60)), g,
                      b + 16'(random_range(0, 30)), b);
        end
      end
      @(posedge core_clk);
    end

    if (enable_after >= 0)
      write_reg(ADDR_CTRL, 64'd1);
    ack_ready_pct = 100;
    gnt_ready_pct = 100;
    header_gap_pct = 0;
    for (int s = 0; s < SENDERS; s++)
      traffic_on[s] = 1'b0;
    write_reg(ADDR_IDLE_LIMIT, 64'd32);
    write_reg(ADDR_RESIDENCY_LIMIT, 64'd128);
    drain(300);
    final_reads();
  endtask

  // End of run
  task automatic finish_bench();
    int total;
    total = errors + gnt_errors + ack_errors + pt_errors;
    $display("SUMMARY test=%s cycles=%0d headers=%0d grants=%0d (size 0: %0d) responses=%0d pass-through beats=%0d",
             test_name, cycle, headers_accepted, grants_taken, zero_size_grants, responses_taken, pt_beats);
    $display("SUMMARY stalls: %0d on the grant link, %0d on the acknowledgment link", gnt_stalls, ack_stalls);
    $display("SUMMARY checks: %0d exact latencies, %0d state reads against seen edges, %0d final state words, %0d core resets, %0d descriptors lost at their edges 1 and 2",
             exact_latencies, strict_reads, final_checks, core_resets_seen, lost_at_fall);
    $display("SUMMARY errors: scoreboard %0d, grant link %0d, ack link %0d, pass-through %0d",
             errors, gnt_errors, ack_errors, pt_errors);
    if (total == 0 && cycle > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    core_fall_edge = 0;
    core_rise_edge = 0;
    armed = 1'b0;
    core_resets_seen = 0;
    accepted_at_260 = 1'b0;
    accepted_during_dp_reset = 0;
    lost_at_fall = 0;
    traffic_records = 16;
    last_header_sender = '0;
    prefer_traffic = 1'b0;
    header_gap_pct = 0;
    ack_ready_pct = 100;
    gnt_ready_pct = 100;
    ack_hold_low = 1'b0;
    gnt_hold_low = 1'b0;
    junk_reserved = 1'b0;
    last_gnt_ready_low = -1;
    last_accept = -100;
    last_grant = -100;
    hdr_ready_fell = 1'b0;
    quantum_before = 16;
    quantum_settle_until = 0;
    next_tag = 0;
    window_open = 1'b0;
    bounded_latency = 1'b0;
    window_headers = 0;
    window_grants = 0;
    window_cycles = 0;
    headers_accepted = 0;
    grants_taken = 0;
    responses_taken = 0;
    zero_size_grants = 0;
    exact_latencies = 0;
    strict_reads = 0;
    final_checks = 0;
    keep_acks = 1'b0;
    probe_quiet = 1'b0;
    quiet_stretch = 1'b0;
    current_directed = 1'b0;
    single_sender = -1;
    background_stop = 1'b0;
    header_current.data = '0;
    header_current.probe = 1'b0;
    header_current.final_check = 1'b0;
    header_current.settled = 1'b0;
    header_current.at = 0;
    lossy_sender = -1;
    lossy_armed = 1'b0;
    lossy_edge = '0;
    lossy_heard = '0;
    lost_grants = 0;
    trace_base = 0;
    for (int i = 0; i < 256; i++) begin
      read_seen[i] = 1'b0;
      read_value[i] = '0;
    end
    for (int s = 0; s < SENDERS; s++) begin
      traffic_on[s] = 1'b0;
      packet_seq[s] = '0;
      first_grant_at[s] = -1;
      asked_at[s] = -1;
      change_at[s] = 0;
    end
    model = new();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 64'h2545_f491_4f6c_dd1d ^ 64'(seed * 64'h9e37_79b9);
    passthru_seed = 64'(seed) ^ 64'h5851_f42d_4c95_7f2d;
    max_cycles = 60000;
    $display("rce_tb: test %s, seed %0d, core_clk %0.3f ns, dp_clk %0.3f ns",
             test_name, seed, core_period_ns, dp_period_ns);

    case (test_name)
      "workload":     test_workload();
      "resets":       test_resets();
      "hazards":      test_hazards();
      "config":       test_config();
      "window":       test_window();
      "backpressure": test_backpressure();
      "overflow":     test_overflow();
      "single":       test_single();
      "passthru":     test_passthru();
      "random":       test_random();
      default:        fail({"unknown test ", test_name});
    endcase
    check_credit_edges();
    finish_bench();
  end

  // Watchdog
  initial begin
    #(1ns);
    while (cycle < max_cycles)
      @(posedge core_clk);
    fail($sformatf("watchdog: %0d core cycles", max_cycles));
    finish_bench();
  end

endmodule
