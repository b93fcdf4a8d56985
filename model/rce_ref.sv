// Reference model of rce at descriptor level, used by the testbench scoreboard
package rce_ref_pkg;

  localparam int SENDERS = 2048;

  localparam bit [1:0] TYPE_DATA = 2'd0;
  localparam bit [1:0] TYPE_RTS = 2'd1;
  localparam bit [1:0] TYPE_CONFIG = 2'd2;
  localparam bit [1:0] TYPE_RESERVED = 2'd3;

  localparam bit [15:0] ADDR_CTRL = 16'h0000;
  localparam bit [15:0] ADDR_QUANTUM = 16'h0001;
  localparam bit [15:0] ADDR_IDLE_LIMIT = 16'h0002;
  localparam bit [15:0] ADDR_RESIDENCY_LIMIT = 16'h0003;
  localparam bit [15:0] ADDR_BAD_DESC_COUNT = 16'h0010;
  localparam bit [15:0] ADDR_DISABLED_DROP_COUNT = 16'h0011;
  localparam bit [15:0] ADDR_STATE = 16'h1000;
  localparam bit [15:0] ADDR_BITMAP = 16'h2000;

  // Bits of a response that the comparison skips (114:112 are not assigned)
  localparam bit [127:0] RESPONSE_MASK = ~(128'h7 << 112);

  // Expected response of one accepted descriptor
  typedef struct {
    bit         valid;
    bit [127:0] data;
    bit [127:0] mask;
    bit         state_read;
    bit [10:0]  sender;
    bit [15:0]  target;
    bit [15:0]  credit;
  } rce_response_t;

  // Grant-side view of one sender
  typedef struct {
    bit [15:0] base;
    bit [15:0] consumed;
    bit [15:0] target;
    bit [15:0] credit;
    bit [3:0]  limit;
    int        owed;
  } rce_grant_view_t;

  // Sequence arithmetic
  function automatic int signed_diff(bit [15:0] a, bit [15:0] b);
    bit [15:0] d;
    d = a - b;
    return int'($signed(d));
  endfunction

  function automatic int effective_quantum(bit [4:0] q);
    return (q == 0 || q > 16) ? 16 : int'(q);
  endfunction

  function automatic bit [63:0] state_word(bit [3:0] limit, bit [11:0] demand, bit [15:0] credit,
                                           bit [15:0] consumed, bit [15:0] base);
    return {limit, demand, credit, consumed, base};
  endfunction

  // Descriptor builders; junk fills the reserved bits, which the engine ignores
  function automatic bit [127:0] data_desc(bit [10:0] sender, bit [15:0] packet, bit [15:0] first,
                                           bit [4:0] count, bit [127:0] junk = '0);
    bit [127:0] d;
    d = junk;
    d[127:126] = TYPE_DATA;
    d[125:115] = sender;
    d[111:96] = packet;
    d[95:80] = first;
    d[79:75] = count;
    return d;
  endfunction

  function automatic bit [127:0] rts_desc(bit [10:0] sender, bit [15:0] edge_seq, bit [127:0] junk = '0);
    bit [127:0] d;
    d = junk;
    d[127:126] = TYPE_RTS;
    d[125:115] = sender;
    d[95:80] = edge_seq;
    return d;
  endfunction

  function automatic bit [127:0] config_desc(bit write, bit [15:0] address, bit [7:0] tag,
                                             bit [63:0] wdata, bit [127:0] junk = '0);
    bit [127:0] d;
    d = junk;
    d[127:126] = TYPE_CONFIG;
    d[111:96] = address;
    d[87:80] = tag;
    d[72] = write;
    d[63:0] = write ? wdata : junk[63:0];
    return d;
  endfunction

  class rce_ref;

    // Global registers
    bit        enable;
    bit [4:0]  quantum;
    bit [15:0] idle_limit;
    bit [15:0] residency_limit;
    bit [31:0] bad_desc_count;
    bit [31:0] disabled_drop_count;

    // Sender state as the descriptors leave it
    bit [15:0] base     [SENDERS];
    bit [15:0] consumed [SENDERS];
    bit [63:0] bitmap   [SENDERS];
    bit [3:0]  limit    [SENDERS];
    bit        touched  [SENDERS];

    // Request target T = G + D, last credit edge seen and owed size-0 grants
    bit [15:0] target   [SENDERS];
    bit [15:0] credit   [SENDERS];
    int        owed     [SENDERS];

    // After a state-word write, grants decided before it can still be on their way out.
    // They are checked against the state before the write until the first grant of the
    // new state is seen or the bench closes the change.
    bit              changing [SENDERS];
    rce_grant_view_t previous [SENDERS];

    // Stimulus that the model cannot judge whatever the timing
    int        stimulus_faults;
    string     last_fault;

    function new();
      reset();
    endfunction

    function void reset();
      enable = 1'b0;
      quantum = 5'd16;
      idle_limit = 16'd256;
      residency_limit = 16'd4096;
      bad_desc_count = '0;
      disabled_drop_count = '0;
      for (int s = 0; s < SENDERS; s++) begin
        base[s] = '0;
        consumed[s] = '0;
        bitmap[s] = '0;
        limit[s] = '0;
        target[s] = '0;
        credit[s] = '0;
        owed[s] = 0;
        changing[s] = 1'b0;
        touched[s] = 1'b0;
      end
    endfunction

    function bit has_demand(int s);
      return target[s] != credit[s] || owed[s] != 0 || changing[s];
    endfunction

    function void note_stimulus(string text);
      stimulus_faults++;
      last_fault = text;
    endfunction

    // Descriptor accepted on the header link; returns its response, if any
    function rce_response_t accept(bit [127:0] d);
      rce_response_t r;
      bit [1:0] kind;
      kind = d[127:126];
      r.valid = 1'b0;
      r.data = '0;
      r.mask = RESPONSE_MASK;
      r.state_read = 1'b0;
      r.sender = '0;
      r.target = '0;
      r.credit = '0;

      case (kind)
        TYPE_DATA: begin
          if (d[79:75] == 0 || d[79:75] > 16) begin
            bad_desc_count++;
          end else if (!enable) begin
            disabled_drop_count++;
          end else begin
            r = data_op(d[125:115], d[111:96], d[95:80], int'(d[79:75]));
          end
        end
        TYPE_RTS: begin
          if (!enable)
            disabled_drop_count++;
          else
            rts_op(d[125:115], d[95:80]);
        end
        TYPE_CONFIG: begin
          r = config_op(d[72], d[111:96], d[87:80], d[63:0]);
        end
        default: begin
          bad_desc_count++;
        end
      endcase
      return r;
    endfunction

    function rce_response_t data_op(bit [10:0] s, bit [15:0] packet, bit [15:0] first, int count);
      rce_response_t r;
      bit [15:0] b;
      bit [15:0] c;
      bit [15:0] consumed_span;
      bit [63:0] m;
      bit duplicate;
      bit outside;
      int offset;
      int trailing;
      int highest;

      b = base[s];
      c = consumed[s];
      m = bitmap[s];
      duplicate = 1'b0;
      outside = 1'b0;
      offset = signed_diff(first, b);
      touched[s] = 1'b1;

      for (int i = 0; i < count; i++) begin
        if (offset + i < 0)
          duplicate = 1'b1;
        else if (offset + i < 64) begin
          if (m[offset + i])
            duplicate = 1'b1;
          else
            m[offset + i] = 1'b1;
        end else
          outside = 1'b1;
      end

      trailing = 0;
      while (trailing < 64 && m[trailing])
        trailing++;
      highest = 0;
      for (int i = 63; i >= 0; i--)
        if (m[i] && highest == 0)
          highest = i + 1;

      consumed_span = c - b;
      consumed[s] = b + ((int'(consumed_span) > highest) ? consumed_span : 16'(highest));
      base[s] = b + 16'(trailing);
      bitmap[s] = (trailing == 64) ? 64'd0 : (m >> trailing);

      r.valid = 1'b1;
      r.data = '0;
      r.data[127:126] = 2'd0;
      r.data[125:115] = s;
      r.data[111:96] = packet;
      r.data[95:80] = base[s];
      r.data[79] = duplicate;
      r.data[78] = outside;
      r.data[63:0] = bitmap[s];
      r.mask = RESPONSE_MASK;
      r.state_read = 1'b0;
      r.sender = s;
      r.target = target[s];
      r.credit = credit[s];
      return r;
    endfunction

    // The target moves to E when E is ahead of it; the credit edge that the engine
    // holds lies between the last edge seen and the target, so the outcome is the
    // same whatever the timing unless the want saturates.
    function void rts_op(bit [10:0] s, bit [15:0] request_edge);
      int ask;
      int demand;
      touched[s] = 1'b1;
      ask = signed_diff(request_edge, credit[s]);
      demand = int'(16'(target[s] - credit[s]));
      if (demand > 4095)
        note_stimulus($sformatf("sender %0d target %04h far from credit %04h", s, target[s], credit[s]));
      if (ask < -30000)
        note_stimulus($sformatf("sender %0d request edge %04h near the sign boundary", s, request_edge));
      if (ask <= demand)
        owed[s]++;
      else if (ask <= 4095)
        target[s] = request_edge;
      else if (demand == 0 && !changing[s])
        target[s] = credit[s] + 16'd4095;
      else
        note_stimulus($sformatf("sender %0d saturating request while credit may move", s));
    endfunction

    function rce_response_t config_op(bit write, bit [15:0] address, bit [7:0] tag, bit [63:0] wdata);
      rce_response_t r;
      bit [63:0] rdata;
      bit [10:0] s;
      bit state_space;
      bit bitmap_space;

      s = address[10:0];
      state_space = address[15:11] == 5'b00010;
      bitmap_space = address[15:11] == 5'b00100;
      rdata = '0;
      r.valid = 1'b0;
      r.data = '0;
      r.mask = RESPONSE_MASK;
      r.state_read = 1'b0;
      r.sender = s;
      r.target = '0;
      r.credit = '0;

      if (write) begin
        if (address == ADDR_CTRL)
          enable = wdata[0];
        else if (address == ADDR_QUANTUM)
          quantum = wdata[4:0];
        else if (address == ADDR_IDLE_LIMIT)
          idle_limit = wdata[15:0];
        else if (address == ADDR_RESIDENCY_LIMIT)
          residency_limit = wdata[15:0];
        else if (state_space)
          write_state(s, wdata);
        else if (bitmap_space) begin
          bitmap[s] = wdata;
          touched[s] = 1'b1;
        end
        return r;
      end

      if (address == ADDR_CTRL)
        rdata = {63'd0, enable};
      else if (address == ADDR_QUANTUM)
        rdata = {59'd0, quantum};
      else if (address == ADDR_IDLE_LIMIT)
        rdata = {48'd0, idle_limit};
      else if (address == ADDR_RESIDENCY_LIMIT)
        rdata = {48'd0, residency_limit};
      else if (address == ADDR_BAD_DESC_COUNT)
        rdata = {32'd0, bad_desc_count};
      else if (address == ADDR_DISABLED_DROP_COUNT)
        rdata = {32'd0, disabled_drop_count};
      else if (state_space) begin
        // G and D depend on grant timing and are judged by check_state_read
        rdata = {limit[s], 12'd0, 16'd0, consumed[s], base[s]};
        r.mask[59:32] = '0;
        r.state_read = 1'b1;
        r.target = target[s];
        r.credit = credit[s];
        touched[s] = 1'b1;
      end else if (bitmap_space) begin
        rdata = bitmap[s];
        touched[s] = 1'b1;
      end

      r.valid = 1'b1;
      r.data[127:126] = 2'd1;
      r.data[87:80] = tag;
      r.data[63:0] = rdata;
      return r;
    endfunction

    function void write_state(bit [10:0] s, bit [63:0] word);
      if (has_demand(s)) begin
        if (changing[s])
          note_stimulus($sformatf("sender %0d state written twice while grants may be in flight", s));
        changing[s] = 1'b1;
        previous[s].base = base[s];
        previous[s].consumed = consumed[s];
        previous[s].target = target[s];
        previous[s].credit = credit[s];
        previous[s].limit = limit[s];
        previous[s].owed = owed[s];
      end
      base[s] = word[15:0];
      consumed[s] = word[31:16];
      credit[s] = word[47:32];
      target[s] = word[47:32] + {4'd0, word[59:48]};
      limit[s] = word[63:60];
      owed[s] = 0;
      touched[s] = 1'b1;
      if (changing[s] && (signed_diff(credit[s], previous[s].credit) inside {[-4200:4200]}))
        note_stimulus($sformatf("sender %0d new credit edge too close to the old one", s));
    endfunction

    function void close_change(int s);
      changing[s] = 1'b0;
    endfunction

    // A state-word read returns G and D with G + D = T; G lies between the edge seen
    // at acceptance and T. The bench adds the stricter checks that its timing allows.
    function string check_state_read(rce_response_t r, bit [63:0] word);
      bit [15:0] g;
      bit [11:0] dm;
      g = word[47:32];
      dm = word[59:48];
      if (16'(g + {4'd0, dm}) != r.target)
        return $sformatf("sender %0d read G %04h D %0d, G + D should be the request target %04h",
                         r.sender, g, dm, r.target);
      if (signed_diff(g, r.credit) < 0)
        return $sformatf("sender %0d read G %04h behind the credit edge %04h already granted",
                         r.sender, g, r.credit);
      return "";
    endfunction

    // One grant descriptor against the per-sender rules; returns "" when it keeps them
    function string check_grant(bit [63:0] g, int quantum_bound);
      bit [10:0] s;
      int size;
      bit [15:0] new_edge;
      rce_grant_view_t v;
      bit use_previous;
      string fault;

      s = g[63:53];
      size = int'(g[52:48]);
      new_edge = g[47:32];
      fault = "";
      touched[s] = 1'b1;

      if (g[31:0] != 0)
        return $sformatf("grant %016h has nonzero bits 31:0", g);
      if (size > 16)
        return $sformatf("grant %016h size %0d above 16", g, size);

      use_previous = 1'b0;
      if (changing[s]) begin
        if (16'(new_edge - size[15:0]) == credit[s])
          changing[s] = 1'b0;
        else if (16'(new_edge - size[15:0]) == previous[s].credit)
          use_previous = 1'b1;
      end

      if (use_previous)
        v = previous[s];
      else begin
        v.base = base[s];
        v.consumed = consumed[s];
        v.target = target[s];
        v.credit = credit[s];
        v.limit = limit[s];
        v.owed = owed[s];
      end

      if (size == 0) begin
        if (v.owed == 0)
          fault = $sformatf("sender %0d size-0 grant at %04h that no request asked for", s, new_edge);
        else if (new_edge != v.credit)
          fault = $sformatf("sender %0d size-0 grant carries %04h, current edge %04h", s, new_edge, v.credit);
        else
          v.owed--;
      end else begin
        if (16'(new_edge - size[15:0]) != v.credit)
          fault = $sformatf("sender %0d grant of %0d to %04h does not follow its edge %04h",
                            s, size, new_edge, v.credit);
        else if (size > quantum_bound)
          fault = $sformatf("sender %0d grant size %0d above the quantum %0d", s, size, quantum_bound);
        else if (int'(16'(v.target - new_edge)) > 4095)
          fault = $sformatf("sender %0d credit edge %04h passes the request target %04h", s, new_edge, v.target);
        else if (signed_diff(new_edge, v.base) > 64)
          fault = $sformatf("sender %0d credit edge %04h passes base %04h + 64", s, new_edge, v.base);
        else if (signed_diff(new_edge, v.consumed) > 4 * (int'(v.limit) + 1))
          fault = $sformatf("sender %0d credit edge %04h passes consumed %04h + limit %0d",
                            s, new_edge, v.consumed, 4 * (int'(v.limit) + 1));
        v.credit = new_edge;
      end

      if (use_previous)
        previous[s] = v;
      else begin
        credit[s] = v.credit;
        owed[s] = v.owed;
      end
      return fault;
    endfunction

  endclass

endpackage
