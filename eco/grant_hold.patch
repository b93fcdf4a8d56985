diff --git a/model/rce_ref.sv b/model/rce_ref.sv
index 3134434..cdbc846 100644
--- a/model/rce_ref.sv
+++ b/model/rce_ref.sv
@@ -95,6 +95,7 @@ package rce_ref_pkg;
 
     // Global registers
     bit        enable;
+    bit        grant_hold;
     bit [4:0]  quantum;
     bit [15:0] idle_limit;
     bit [15:0] residency_limit;
@@ -119,6 +120,11 @@ package rce_ref_pkg;
     bit              changing [SENDERS];
     rce_grant_view_t previous [SENDERS];
 
+    // Set by the bench while a grant hold is in effect and every grant picked
+    // before it has left. No credit edge can move then, so a request or a
+    // state-word write is judged against the edge last seen.
+    bit        grants_held;
+
     // Stimulus that the model cannot judge whatever the timing
     int        stimulus_faults;
     string     last_fault;
@@ -129,6 +135,8 @@ package rce_ref_pkg;
 
     function void reset();
       enable = 1'b0;
+      grant_hold = 1'b0;
+      grants_held = 1'b0;
       quantum = 5'd16;
       idle_limit = 16'd256;
       residency_limit = 16'd4096;
@@ -274,7 +282,7 @@ package rce_ref_pkg;
         owed[s]++;
       else if (ask <= 4095)
         target[s] = request_edge;
-      else if (demand == 0 && !changing[s])
+      else if (grants_held || (demand == 0 && !changing[s]))
         target[s] = credit[s] + 16'd4095;
       else
         note_stimulus($sformatf("sender %0d saturating request while credit may move", s));
@@ -300,9 +308,10 @@ package rce_ref_pkg;
       r.credit = '0;
 
       if (write) begin
-        if (address == ADDR_CTRL)
+        if (address == ADDR_CTRL) begin
           enable = wdata[0];
-        else if (address == ADDR_QUANTUM)
+          grant_hold = wdata[1];
+        end else if (address == ADDR_QUANTUM)
           quantum = wdata[4:0];
         else if (address == ADDR_IDLE_LIMIT)
           idle_limit = wdata[15:0];
@@ -318,7 +327,7 @@ package rce_ref_pkg;
       end
 
       if (address == ADDR_CTRL)
-        rdata = {63'd0, enable};
+        rdata = {62'd0, grant_hold, enable};
       else if (address == ADDR_QUANTUM)
         rdata = {59'd0, quantum};
       else if (address == ADDR_IDLE_LIMIT)
@@ -350,7 +359,23 @@ package rce_ref_pkg;
     endfunction
 
     function void write_state(bit [10:0] s, bit [63:0] word);
-      if (has_demand(s)) begin
+      int carried;
+      carried = 0;
+      if (grants_held && !changing[s]) begin
+        // Under a hold only the size-0 grants owed to the sender can still
+        // leave, at its old credit edge. A word with the same edge keeps them.
+        if (word[47:32] == credit[s])
+          carried = owed[s];
+        else if (owed[s] != 0) begin
+          changing[s] = 1'b1;
+          previous[s].base = base[s];
+          previous[s].consumed = consumed[s];
+          previous[s].target = credit[s];
+          previous[s].credit = credit[s];
+          previous[s].limit = limit[s];
+          previous[s].owed = owed[s];
+        end
+      end else if (has_demand(s)) begin
         if (changing[s])
           note_stimulus($sformatf("sender %0d state written twice while grants may be in flight", s));
         changing[s] = 1'b1;
@@ -366,9 +391,9 @@ package rce_ref_pkg;
       credit[s] = word[47:32];
       target[s] = word[47:32] + {4'd0, word[59:48]};
       limit[s] = word[63:60];
-      owed[s] = 0;
+      owed[s] = carried;
       touched[s] = 1'b1;
-      if (changing[s] && (signed_diff(credit[s], previous[s].credit) inside {[-4200:4200]}))
+      if (changing[s] && !grants_held && (signed_diff(credit[s], previous[s].credit) inside {[-4200:4200]}))
         note_stimulus($sformatf("sender %0d new credit edge too close to the old one", s));
     endfunction
 
diff --git a/rtl/rce.sv b/rtl/rce.sv
index c039cc5..49fe3dc 100644
--- a/rtl/rce.sv
+++ b/rtl/rce.sv
@@ -43,6 +43,7 @@ module rce
   logic [4:0]   quantum;
   logic [15:0]  idle_limit;
   logic [15:0]  residency_limit;
+  logic         grant_hold;
   logic         issue;
   op_t          c1_op;
   logic [7:0]   c1_bank;
@@ -147,6 +148,7 @@ module rce
     .quantum           (quantum),
     .idle_limit        (idle_limit),
     .residency_limit   (residency_limit),
+    .grant_hold        (grant_hold),
     .zero_room         (zero_room),
     .hold_valid        (hold_valid),
     .hold_sender       (hold_sender),
@@ -267,6 +269,7 @@ module rce
     .quantum         (quantum),
     .idle_limit      (idle_limit),
     .residency_limit (residency_limit),
+    .grant_hold      (grant_hold),
     .bc_valid        (bc_valid),
     .bc_kind         (bc_kind),
     .bc_sender       (bc_sender),
diff --git a/rtl/rce_grant_sched.sv b/rtl/rce_grant_sched.sv
index c291d22..c60a4ec 100644
--- a/rtl/rce_grant_sched.sv
+++ b/rtl/rce_grant_sched.sv
@@ -16,6 +16,7 @@ module rce_grant_sched
   input  logic [4:0]  quantum,
   input  logic [15:0] idle_limit,
   input  logic [15:0] residency_limit,
+  input  logic        grant_hold,
 
   // C4 broadcast
   input  logic        bc_valid,
@@ -401,8 +402,22 @@ module rce_grant_sched
     .next_above (pick_next_above)
   );
 
-  assign pick_valid = pick_granted & pick_enable;
-  assign pick_vector = pick_enable ? pick_grant : '0;
+  // The hold passes one more register here, so that the wire from the
+  // intake stays off the pick
+  logic grant_hold_q;
+  logic pick_allowed;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      grant_hold_q <= 1'b0;
+    end else begin
+      grant_hold_q <= grant_hold;
+    end
+  end
+
+  assign pick_allowed = pick_enable & ~grant_hold_q;
+  assign pick_valid = pick_granted & pick_allowed;
+  assign pick_vector = pick_allowed ? pick_grant : '0;
 
   always_comb begin
     pick_data = '0;
diff --git a/rtl/rce_intake.sv b/rtl/rce_intake.sv
index f7c851a..dcc4fe5 100644
--- a/rtl/rce_intake.sv
+++ b/rtl/rce_intake.sv
@@ -23,6 +23,7 @@ module rce_intake
   output logic [4:0]   quantum,
   output logic [15:0]  idle_limit,
   output logic [15:0]  residency_limit,
+  output logic         grant_hold,
 
   input  logic         zero_room,
   input  logic         hold_valid,
@@ -242,12 +243,14 @@ module rce_intake
   always_ff @(posedge clk) begin
     if (rst) begin
       enable <= 1'b0;
+      grant_hold <= 1'b0;
       quantum <= QUANTUM_RESET;
       idle_limit <= IDLE_LIMIT_RESET;
       residency_limit <= RESIDENCY_LIMIT_RESET;
     end else if (leave & c1_op.config_register & c1_op.config_write) begin
       if (c1_select[0]) begin
         enable <= c1_write_data[0];
+        grant_hold <= c1_write_data[1];
       end
       if (c1_select[1]) begin
         quantum <= c1_write_data[4:0];
@@ -275,7 +278,7 @@ module rce_intake
     end
   end
 
-  assign register_value = ({64{c1_select[0]}} & {63'd0, enable})
+  assign register_value = ({64{c1_select[0]}} & {62'd0, grant_hold, enable})
                         | ({64{c1_select[1]}} & {59'd0, quantum})
                         | ({64{c1_select[2]}} & {48'd0, idle_limit})
                         | ({64{c1_select[3]}} & {48'd0, residency_limit})
diff --git a/tb/rce_tb.sv b/tb/rce_tb.sv
index 5930bd3..f507c5e 100644
--- a/tb/rce_tb.sv
+++ b/tb/rce_tb.sv
@@ -110,6 +110,7 @@ module rce_tb;
     bit [15:0] edge_seq;
     int        size;
     longint    at;
+    longint    ready_low;
   } grant_record_t;
 
   rce_ref        model;
@@ -191,6 +192,18 @@ module rce_tb;
   bit            read_seen [256];
   int            next_tag;
 
+  // Grant hold as seen at the ports, and edge w of the CTRL write that set it
+  bit            hold_on;
+  longint        hold_set_edge;
+  bit            directed_only;
+  longint        gnt_low_from;
+  longint        gnt_low_to;
+  longint        tag_accepted [256];
+  longint        tag_answered [256];
+  string         hold_test;
+  int            hold_errors_before;
+  bit [127:0]    ctrl_behind[$];
+
   // Throughput window
   bit            window_open;
   bit            bounded_latency;
@@ -333,6 +346,8 @@ module rce_tb;
     changing_senders.delete();
     quantum_before = 16;
     quantum_settle_until = 0;
+    hold_on = 1'b0;
+    hold_set_edge = -1;
     for (int s = 0; s < SENDERS; s++) begin
       packet_seq[s] = '0;
       change_at[s] = 0;
@@ -356,6 +371,7 @@ module rce_tb;
     rec.edge_seq = new_edge;
     rec.size = size;
     rec.at = cycle;
+    rec.ready_low = last_gnt_ready_low;
     grant_log.push_back(rec);
     if (grant_log.size() > 2048)
       void'(grant_log.pop_front());
@@ -417,6 +433,7 @@ module rce_tb;
     if (a[127:126] == 2'd1) begin
       read_value[a[87:80]] = a[63:0];
       read_seen[a[87:80]] = 1'b1;
+      tag_answered[a[87:80]] = cycle;
     end
     if (expected.size() == 0) begin
       fail($sformatf("response %032h with none expected", a));
@@ -554,6 +571,8 @@ module rce_tb;
         changing_senders.push_back(int'(item.data[106:96]));
       end
     end
+    if (kind == TYPE_CONFIG)
+      tag_accepted[item.data[87:80]] = cycle;
     if (kind == TYPE_RTS && model.enable && asked_at[s] < 0)
       asked_at[s] = cycle;
     if (kind == TYPE_DATA && single_sender == int'(s)) begin
@@ -678,7 +697,7 @@ module rce_tb;
         bit traffic;
         directed = header_queue.size() > 0 && (!header_queue[0].probe || engine_quiet())
                    && cycle >= header_queue[0].at - 1;
-        traffic = chunks.size() > 0;
+        traffic = chunks.size() > 0 && !directed_only;
         current_directed = 1'b0;
         if (directed && (!traffic || !prefer_traffic)) begin
           item = header_queue.pop_front();
@@ -709,7 +728,7 @@ module rce_tb;
     end
 
     ack_ready <= !ack_hold_low && chance(ack_ready_pct);
-    gnt_ready <= !gnt_hold_low && chance(gnt_ready_pct);
+    gnt_ready <= !gnt_hold_low && !(cycle + 1 >= gnt_low_from && cycle + 1 <= gnt_low_to) && chance(gnt_ready_pct);
   end
 
   // Test steps
@@ -1770,7 +1789,7 @@ module rce_tb;
 
     step("global registers");
     write_reg(ADDR_CTRL, '1);
-    read_expect(ADDR_CTRL, 64'd1, "CTRL after writing ones");
+    read_expect(ADDR_CTRL, 64'd3, "CTRL after writing ones");
     write_reg(ADDR_CTRL, 64'd0);
     read_expect(ADDR_CTRL, 64'd0, "CTRL after writing 0");
     write_reg(ADDR_QUANTUM, '1);
@@ -2664,6 +2683,959 @@ module rce_tb;
     final_reads();
   endtask
 
+  // Grant hold
+
+  // Grants taken after edge w + 1 of the hold and before edge stop. The
+  // output buffer holds two grants and sends them in order, so a grant of
+  // nonzero size picked before the hold is one of the first two to leave
+  // after w + 1, and no other may have a nonzero size.
+  function automatic void judge_hold(longint stop);
+    int after;
+    after = 0;
+    foreach (grant_log[i]) begin
+      if (grant_log[i].at <= hold_set_edge + 1 || grant_log[i].at >= stop)
+        continue;
+      after++;
+      if (grant_log[i].size > 0 && after > 2)
+        fail($sformatf("sender %0d grant of %0d to %04h taken at edge %0d, grant %0d to leave after w + 1 of the hold set at w = %0d (checked up to edge %0d)",
+                       grant_log[i].sender, grant_log[i].size, grant_log[i].edge_seq, grant_log[i].at,
+                       after, hold_set_edge, stop - 1));
+      else if (grant_log[i].size > 0 && grant_log[i].ready_low < hold_set_edge + 1
+               && grant_log[i].at > hold_set_edge + 3)
+        fail($sformatf("sender %0d grant of %0d taken at edge %0d, after w + 3 of the hold set at w = %0d with gnt_ready high since w + 1 (checked up to edge %0d)",
+                       grant_log[i].sender, grant_log[i].size, grant_log[i].at, hold_set_edge, stop - 1));
+    end
+  endfunction
+
+  function automatic void hold_changed(bit hold, longint w);
+    if (hold && !hold_on) begin
+      hold_on = 1'b1;
+      hold_set_edge = w;
+    end else if (!hold && hold_on) begin
+      judge_hold(w + 3);
+      hold_on = 1'b0;
+    end
+  endfunction
+
+  // Grants of nonzero size taken from edge first to edge last
+  function automatic int grants_between(longint first, longint last);
+    int n;
+    n = 0;
+    foreach (grant_log[i])
+      if (grant_log[i].size > 0 && grant_log[i].at >= first && grant_log[i].at <= last)
+        n++;
+    return n;
+  endfunction
+
+  function automatic longint first_grant_after(longint since);
+    foreach (grant_log[i])
+      if (grant_log[i].size > 0 && grant_log[i].at >= since)
+        return grant_log[i].at;
+    return -1;
+  endfunction
+
+  function automatic longint last_grant_before(longint stop);
+    longint last;
+    last = -1;
+    foreach (grant_log[i])
+      if (grant_log[i].size > 0 && grant_log[i].at < stop)
+        last = grant_log[i].at;
+    return last;
+  endfunction
+
+  // Edge of the first size-0 grant to sender s taken from edge since on
+  function automatic longint zero_grant_at(int s, longint since);
+    foreach (grant_log[i])
+      if (grant_log[i].sender == 11'(s) && grant_log[i].size == 0 && grant_log[i].at >= since)
+        return grant_log[i].at;
+    return -1;
+  endfunction
+
+  // CTRL is written with a read of CTRL accepted right behind it, while nothing
+  // else is on the header link or in the response queue. A read taken at its
+  // acceptance edge + 7 met no wait, and neither did the write ahead of it, so
+  // the write was carried out at its acceptance edge + 2, edge w. gnt_ready is
+  // low at edges w + low_from to w + low_to. With busy set, eligible entries
+  // wait for grants: one must leave after w when the bit is set, and the first
+  // must leave from w + 3 to w + 5 when it is cleared.
+  task automatic write_ctrl(bit enable, bit hold, output longint w, input bit busy = 1'b0,
+                            input int low_from = 1, input int low_to = 0);
+    int write_tag;
+    int read_tag;
+    int n;
+    bit [63:0] value;
+    bit was_on;
+    longint resumed;
+    value = {62'd0, hold, enable};
+    was_on = hold_on;
+    directed_only = 1'b1;
+    n = 0;
+    while (hdr_valid) begin
+      @(posedge core_clk);
+      if (++n > 2000)
+        timeout("the header link before a CTRL write");
+    end
+    trace_begin();
+    write_tag = next_tag;
+    read_tag = (next_tag + 1) % 256;
+    next_tag = (next_tag + 2) % 256;
+    tag_accepted[write_tag] = -1;
+    tag_accepted[read_tag] = -1;
+    tag_answered[read_tag] = -1;
+    read_seen[read_tag] = 1'b0;
+    w = trace_base + 2;
+    if (low_to >= low_from) begin
+      gnt_low_from = w + low_from;
+      gnt_low_to = w + low_to;
+    end
+    if (!hold)
+      model.grants_held = 1'b0;
+    send_at(0, config_desc(1'b1, ADDR_CTRL, 8'(write_tag), value, junk()));
+    send_at(1, config_desc(1'b0, ADDR_CTRL, 8'(read_tag), 64'd0, junk()));
+    foreach (ctrl_behind[i])
+      send_at(2 + i, ctrl_behind[i]);
+    ctrl_behind.delete();
+    n = 0;
+    while (!read_seen[read_tag]) begin
+      @(posedge core_clk);
+      if (++n > 2000)
+        timeout("the read of CTRL behind its write");
+    end
+    directed_only = 1'b0;
+    step($sformatf("CTRL written to %0d, carried out at edge %0d", value, w));
+    if (tag_accepted[write_tag] != w - 2 || tag_accepted[read_tag] != w - 1 || tag_answered[read_tag] != w + 6)
+      fail($sformatf("CTRL write accepted at edge %0d, the read behind it accepted at %0d and answered at %0d, not at %0d, %0d and %0d",
+                     tag_accepted[write_tag], tag_accepted[read_tag], tag_answered[read_tag], w - 2, w - 1, w + 6));
+    if (read_value[read_tag] != value)
+      fail($sformatf("CTRL reads %0d right behind a write of %0d", read_value[read_tag], value));
+    if (busy && hold && !was_on && grants_between(w + 1, cycle) == 0)
+      fail($sformatf("no grant of nonzero size taken after edge %0d, at which the hold was set, with entries eligible", w));
+    if (hold && !was_on)
+      $display("rce_tb: cycle %0d: hold set at edge %0d, %0d grants of nonzero size after w + 1, the last at edge %0d",
+               cycle, w, grants_between(w + 2, cycle), last_grant_before(cycle + 1));
+    if (!hold && was_on)
+      $display("rce_tb: cycle %0d: hold cleared at edge %0d, first grant of nonzero size at edge %0d",
+               cycle, w, first_grant_after(w + 1));
+    hold_changed(hold, w);
+    if (busy && !hold && was_on) begin
+      while (cycle < w + 5)
+        @(posedge core_clk);
+      resumed = first_grant_after(w + 1);
+      if (resumed < 0 || resumed > w + 5)
+        fail($sformatf("hold cleared at edge %0d: first grant of nonzero size at edge %0d, expected from w + 3 to w + 5", w, resumed));
+    end
+    if (hold && last_gnt_ready_low < w + 1)
+      model.grants_held = 1'b1;
+  endtask
+
+  // Each hold test starts from a core reset: the first from power-on, the
+  // others of a +test=hold run from a pulse of the minimum length
+  task automatic hold_start(string name, int budget);
+    hold_test = name;
+    hold_errors_before = errors;
+    max_cycles = int'(cycle) + budget;
+    step({"hold test ", name});
+    if (!armed)
+      power_on();
+    else begin
+      pulse_core_reset(4);
+      wait_ready();
+    end
+    for (int s = 0; s < SENDERS; s++)
+      traffic_on[s] = 1'b0;
+    clear_wait_marks();
+    gnt_hold_low = 1'b0;
+    ack_hold_low = 1'b0;
+    gnt_ready_pct = 100;
+    ack_ready_pct = 100;
+    gnt_low_from = -1;
+    gnt_low_to = -2;
+    directed_only = 1'b0;
+    junk_reserved = 1'b1;
+    traffic_records = 4;
+    idle_stretch();
+  endtask
+
+  task automatic hold_end();
+    if (hold_on)
+      fail({hold_test, ": ends with the hold still set"});
+    $display("rce_tb: cycle %0d: hold test %s: %0d errors", cycle, hold_test, errors - hold_errors_before);
+  endtask
+
+  // Set and clear at edge w: eight senders take one record per grant, and
+  // gnt_ready is held low around w in some rounds so that the output buffer is
+  // full when the hold is set. Their data arrives under the hold.
+  task automatic test_hold_bounds();
+    longint w;
+    int lows [6][2];
+    hold_start("hold_bounds", 9000);
+    write_reg(ADDR_QUANTUM, 64'd1);
+    write_reg(ADDR_IDLE_LIMIT, 64'hffff);
+    write_reg(ADDR_RESIDENCY_LIMIT, 64'hffff);
+    write_reg(ADDR_CTRL, 64'd1);
+    for (int i = 0; i < 8; i++) begin
+      int s;
+      s = spread(40, i);
+      write_state(s, 4'd15, 12'd0, 16'(3000 * i), 16'(3000 * i), 16'(3000 * i));
+      traffic_on[s] = 1'b1;
+      request(s, 16'(3000 * i + 2000));
+    end
+    wait_sent();
+    cycles(30);
+
+    // gnt_ready low at edges w + first to w + last, none where last < first
+    lows = '{'{1, 0}, '{-3, 1}, '{-3, 6}, '{1, 1}, '{-1, 0}, '{2, 3}};
+    for (int round = 0; round < 12; round++) begin
+      int low_from;
+      int low_to;
+      low_from = lows[round % 6][0];
+      low_to = lows[round % 6][1];
+      write_ctrl(1'b1, 1'b1, w, low_to < 1, low_from, low_to);
+      cycles(random_range(20, 40));
+      if (round == 3) begin
+        write_ctrl(1'b1, 1'b1, w);
+        cycles(10);
+      end
+      read_expect(ADDR_CTRL, 64'd3, "CTRL under the hold");
+      write_ctrl(1'b1, 1'b0, w, 1'b1);
+      cycles(random_range(3, 30));
+    end
+
+    // A write that leaves the bit clear does not stop grants for a cycle
+    write_ctrl(1'b1, 1'b0, w);
+    for (longint e = w - 3; e <= w + 6; e++)
+      if (grants_between(e, e) != 1)
+        fail($sformatf("no grant at edge %0d around a CTRL write that leaves the hold clear at edge %0d", e, w));
+
+    for (int i = 0; i < 8; i++)
+      traffic_on[spread(40, i)] = 1'b0;
+    drain(40);
+    final_reads();
+    hold_end();
+  endtask
+
+  // Senders at their limit or window edge when the hold is cleared: X at its
+  // limit (L = 1), Y at its window edge with a hole at its base, Z at both.
+  // Data under the hold makes room for X and Y. In the second round their data
+  // arrives right behind the write that clears the bit.
+  task automatic test_hold_edges();
+    int x;
+    int y;
+    int z;
+    longint w;
+    longint t0;
+    hold_start("hold_edges", 5000);
+    x = 900;
+    y = 901;
+    z = 902;
+    write_reg(ADDR_QUANTUM, 64'd16);
+    write_reg(ADDR_IDLE_LIMIT, 64'hffff);
+    write_reg(ADDR_RESIDENCY_LIMIT, 64'hffff);
+    write_reg(ADDR_CTRL, 64'd1);
+    write_state(x, 4'd1, 12'd0, 16'd1000, 16'd1000, 16'd1000);
+    write_state(y, 4'd15, 12'd0, 16'd2040, 16'd2040, 16'd2000);
+    write_reg(ADDR_BITMAP + 16'(y), 64'h0000_00ff_ffff_fffe);
+    write_state(z, 4'd15, 12'd0, 16'd3000, 16'd3000, 16'd3000);
+    wait_responses();
+    t0 = cycle;
+    request(x, 16'd1100);
+    request(y, 16'd2300);
+    request(z, 16'd3200);
+    cycles(60);
+    expect_grants(x, t0, 16'd1000, 8, 8, 0, 0, "X up to its limit");
+    expect_grants(y, t0, 16'd2040, 24, 24, 0, 0, "Y up to its window edge");
+    expect_grants(z, t0, 16'd3000, 64, 64, 0, 0, "Z up to both");
+
+    write_ctrl(1'b1, 1'b1, w);
+    t0 = cycle;
+    send(data_desc(11'(x), 16'd1, 16'd1000, 5'd4, junk()));
+    send(data_desc(11'(y), 16'd1, 16'd2000, 5'd1, junk()));
+    wait_responses();
+    read_expect(ADDR_STATE + 16'(x), state_word(4'd1, 12'd92, 16'd1008, 16'd1004, 16'd1004), "X under the hold");
+
+    // No credit edge moves under the hold, so a request 5,000 ahead is judged
+    // against the edge last seen and saturates the demand
+    request(z, 16'd8064);
+    read_expect(ADDR_STATE + 16'(z), state_word(4'd15, 12'd4095, 16'd3064, 16'd3000, 16'd3000),
+                "Z after a request 5,000 ahead under the hold");
+    cycles(60);
+    expect_grants(x, t0, 16'd1008, 0, 0, 0, 0, "X under the hold");
+    expect_grants(y, t0, 16'd2064, 0, 0, 0, 0, "Y under the hold");
+    write_ctrl(1'b1, 1'b0, w, 1'b1);
+    t0 = w;
+    cycles(60);
+    expect_grants(x, t0, 16'd1008, 4, 4, 0, 0, "X after the hold");
+    expect_grants(y, t0, 16'd2064, 40, 40, 0, 0, "Y after the hold");
+    expect_grants(z, t0, 16'd3064, 0, 0, 0, 0, "Z after the hold");
+
+    // Room that arrives as the hold ends
+    write_ctrl(1'b1, 1'b1, w);
+    cycles(30);
+    ctrl_behind.push_back(data_desc(11'(x), 16'd2, 16'd1004, 5'd8, junk()));
+    ctrl_behind.push_back(data_desc(11'(y), 16'd2, 16'd2040, 5'd16, junk()));
+    write_ctrl(1'b1, 1'b0, w);
+    cycles(60);
+    expect_grants(x, w, 16'd1012, 8, 8, 0, 0, "X with data behind the clearing write");
+    expect_grants(y, w, 16'd2104, 16, 16, 0, 0, "Y with data behind the clearing write");
+    expect_grants(z, w, 16'd3064, 0, 0, 0, 0, "Z with data behind the clearing write");
+    final_reads();
+    hold_end();
+  endtask
+
+  // Size-0 grants under the hold. N senders are not resident, R1 and R2 are
+  // resident at their limit (L = 0), so no normal grant can serve for them.
+  task automatic test_hold_zero();
+    int n [8];
+    int r1;
+    int r2;
+    longint w;
+    longint t0;
+    longint t1;
+    longint t2;
+    longint z;
+    hold_start("hold_zero", 6000);
+    write_reg(ADDR_QUANTUM, 64'd16);
+    write_reg(ADDR_IDLE_LIMIT, 64'hffff);
+    write_reg(ADDR_RESIDENCY_LIMIT, 64'hffff);
+    write_reg(ADDR_CTRL, 64'd1);
+    r1 = 1300;
+    r2 = 1301;
+    for (int k = 0; k < 8; k++) begin
+      n[k] = spread(1200, k);
+      write_state(n[k], 4'd15, 12'd0, 16'(100 * k), 16'(100 * k), 16'(100 * k));
+      request(n[k], 16'(100 * k + 8));
+    end
+    write_state(r1, 4'd0, 12'd0, 16'd500, 16'd500, 16'd500);
+    write_state(r2, 4'd0, 12'd0, 16'd700, 16'd700, 16'd700);
+    request(r1, 16'd600);
+    request(r2, 16'd800);
+    wait_sent();
+    cycles(60);
+    for (int k = 0; k < 8; k++)
+      expect_grants(n[k], 0, 16'(100 * k), 8, 8, 0, 0, "N before the hold");
+    expect_grants(r1, 0, 16'd500, 4, 4, 0, 0, "R1 up to its limit");
+    expect_grants(r2, 0, 16'd700, 4, 4, 0, 0, "R2 up to its limit");
+
+    write_ctrl(1'b1, 1'b1, w);
+    t0 = cycle;
+    step("repeated requests of senders that are not resident, then of resident ones");
+    for (int k = 0; k < 8; k++)
+      request(n[k], model.credit[n[k]]);
+    request(r1, model.target[r1]);
+    request(r2, model.target[r2]);
+    wait_sent();
+    cycles(40);
+    for (int k = 0; k < 8; k++)
+      if (zero_grant_at(n[k], t0) < 0)
+        fail($sformatf("sender %0d, not resident, got no size-0 grant under the hold", n[k]));
+    if (zero_grant_at(r1, t0) >= 0 || zero_grant_at(r2, t0) >= 0)
+      fail("a resident sender's size-0 grant left under the hold");
+
+    // Many at once fill the queue of size-0 grants, which must still drain
+    step("48 repeated requests in a row");
+    t1 = cycle;
+    for (int i = 0; i < 48; i++)
+      request(n[i % 8], model.credit[n[i % 8]]);
+    wait_sent();
+    cycles(60);
+    for (int k = 0; k < 8; k++)
+      expect_grants(n[k], t1, model.credit[n[k]], 0, 0, 6, 6, "repeated requests under the hold");
+
+    step("state-word read of R2, which writes its entry back");
+    t2 = cycle;
+    read_expect(ADDR_STATE + 16'(r2), state_word(4'd0, 12'd96, 16'd704, 16'd700, 16'd700), "R2 under the hold");
+    cycles(60);
+    z = zero_grant_at(r2, t0);
+    if (z < t2)
+      fail($sformatf("R2's size-0 grant at edge %0d, expected under the hold after the read sent at edge %0d", z, t2));
+    if (zero_grant_at(r1, t0) >= 0)
+      fail("R1's size-0 grant left under the hold");
+    expect_grants(r2, t0, 16'd704, 0, 0, 1, 1, "R2 under the hold");
+
+    write_ctrl(1'b1, 1'b0, w);
+    cycles(40);
+    z = zero_grant_at(r1, t0);
+    if (z < w + 3 || z > w + 20)
+      fail($sformatf("R1's size-0 grant at edge %0d after the hold cleared at edge %0d, expected from w + 3 to w + 20", z, w));
+    expect_grants(r1, t0, 16'd504, 0, 0, 1, 1, "R1 after the hold");
+    final_reads();
+    hold_end();
+  endtask
+
+  // State words written under the hold, with the same credit edge and a new
+  // limit or base, with a new credit edge, and with no demand. S4 stays as it is.
+  task automatic test_hold_state_write();
+    int s [5];
+    bit [15:0] g [5];
+    longint w;
+    longint t0;
+    hold_start("hold_state_write", 6000);
+    write_reg(ADDR_QUANTUM, 64'd4);
+    write_reg(ADDR_IDLE_LIMIT, 64'hffff);
+    write_reg(ADDR_RESIDENCY_LIMIT, 64'hffff);
+    write_reg(ADDR_CTRL, 64'd1);
+    for (int i = 0; i < 5; i++) begin
+      s[i] = spread(300, i);
+      write_state(s[i], 4'd15, 12'd0, 16'(1000 * (i + 1)), 16'(1000 * (i + 1)), 16'(1000 * (i + 1)));
+      request(s[i], 16'(1000 * (i + 1) + 200));
+    end
+    wait_sent();
+    cycles(30);
+
+    write_ctrl(1'b1, 1'b1, w, 1'b1);
+    t0 = cycle;
+    for (int i = 0; i < 5; i++)
+      g[i] = model.credit[s[i]];
+    request(s[0], model.target[s[0]]);
+    request(s[2], model.target[s[2]]);
+    wait_sent();
+    cycles(20);
+    if (zero_grant_at(s[0], t0) >= 0 || zero_grant_at(s[2], t0) >= 0)
+      fail("a resident sender's size-0 grant left under the hold before its state word was written");
+
+    step("state words written under the hold");
+    write_state(s[0], 4'd1, 12'd30, g[0], g[0] - 16'd2, g[0] - 16'd2);
+    write_state(s[1], 4'd15, 12'd100, g[1], g[1], g[1]);
+    write_reg(ADDR_BITMAP + 16'(s[1]), 64'd0);
+    write_state(s[2], 4'd15, 12'd20, g[2] + 16'd20000, g[2] + 16'd20000, g[2] + 16'd20000);
+    write_state(s[3], 4'd15, 12'd0, g[3], g[3], g[3]);
+    wait_responses();
+    cycles(30);
+    expect_grants(s[0], t0, g[0], 0, 0, 1, 1, "S0 written with the same credit edge");
+    expect_grants(s[2], t0, g[2], 0, 0, 1, 1, "S2 written with a new credit edge");
+    read_expect(ADDR_STATE + 16'(s[0]), state_word(4'd1, 12'd30, g[0], g[0] - 16'd2, g[0] - 16'd2), "S0 under the hold");
+    read_expect(ADDR_STATE + 16'(s[1]), state_word(4'd15, 12'd100, g[1], g[1], g[1]), "S1 under the hold");
+    read_expect(ADDR_STATE + 16'(s[2]), state_word(4'd15, 12'd20, g[2] + 16'd20000, g[2] + 16'd20000, g[2] + 16'd20000),
+                "S2 under the hold");
+    read_expect(ADDR_STATE + 16'(s[3]), state_word(4'd15, 12'd0, g[3], g[3], g[3]), "S3 under the hold");
+
+    write_ctrl(1'b1, 1'b0, w, 1'b1);
+    cycles(100);
+    expect_grants(s[0], w, g[0], 6, 6, 0, 0, "S0 at its new limit");
+    expect_grants(s[1], w, g[1], 64, 64, 0, 0, "S1 from its new base");
+    expect_grants(s[2], w, g[2] + 16'd20000, 20, 20, 0, 0, "S2 from its new credit edge");
+    expect_grants(s[3], w, g[3], 0, 0, 0, 0, "S3 with no demand");
+    final_reads();
+    hold_end();
+  endtask
+
+  // Every entry resident and eligible, with senders pending, under a hold
+  // that lasts across both limits. A resident sender's size-0 grant shows when
+  // its entry is written back. Entries of the A senders are taken at their
+  // requests and may be given up by RESIDENCY_LIMIT but not by IDLE_LIMIT. The
+  // P senders have lower IDs than the A senders, so they take the entries freed
+  // by the first write-backs, and are given up in turn.
+  task automatic test_hold_limits();
+    localparam int RESIDENCY = 400;
+    localparam int IDLE = 24;
+    // Write-backs and admissions take turns, one scheduler op at a time
+    localparam int TURN = 8 * 2 * ACTIVE_ENTRIES;
+    int a [ACTIVE_ENTRIES];
+    int p [8];
+    longint w;
+    longint t_probe;
+    longint t_pending;
+    longint first_a;
+    longint last_a;
+    longint z;
+    int left;
+    hold_start("hold_limits", 9000);
+    write_reg(ADDR_QUANTUM, 64'd1);
+    write_reg(ADDR_IDLE_LIMIT, 64'(IDLE));
+    write_reg(ADDR_RESIDENCY_LIMIT, 64'(RESIDENCY));
+    write_reg(ADDR_CTRL, 64'd1);
+    for (int i = 0; i < ACTIVE_ENTRIES; i++) begin
+      a[i] = spread(1200, i);
+      write_state(a[i], 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
+    end
+    for (int j = 0; j < 8; j++) begin
+      p[j] = spread(100, j);
+      write_state(p[j], 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
+    end
+    wait_sent();
+    cycles(20);
+    clear_wait_marks();
+    for (int i = 0; i < ACTIVE_ENTRIES; i++)
+      request(a[i], 16'd1000);
+    wait_sent();
+    cycles(40);
+    for (int i = 0; i < ACTIVE_ENTRIES; i++)
+      if (first_grant_at[a[i]] < 0)
+        fail($sformatf("sender %0d not granted with an entry free", a[i]));
+    for (int j = 0; j < 8; j++)
+      request(p[j], 16'd1000);
+    wait_sent();
+    cycles(10);
+    for (int j = 0; j < 8; j++)
+      if (first_grant_at[p[j]] >= 0)
+        fail($sformatf("sender %0d granted with every entry taken", p[j]));
+
+    write_ctrl(1'b1, 1'b1, w, 1'b1);
+    t_probe = cycle;
+    for (int i = 0; i < ACTIVE_ENTRIES; i++)
+      request(a[i], model.target[a[i]]);
+    wait_sent();
+
+    step("write-backs of the A senders under the hold");
+    do begin
+      cycles(8);
+      left = 0;
+      for (int i = 0; i < ACTIVE_ENTRIES; i++)
+        if (zero_grant_at(a[i], t_probe) < 0)
+          left++;
+    end while (left > 0 && cycle < t_probe + RESIDENCY + TURN);
+    first_a = -1;
+    last_a = -1;
+    for (int i = 0; i < ACTIVE_ENTRIES; i++) begin
+      z = zero_grant_at(a[i], t_probe);
+      if (z < 0)
+        fail($sformatf("sender %0d, resident since edge %0d, not written back under the hold by edge %0d",
+                       a[i], asked_at[a[i]], cycle));
+      else if (z <= asked_at[a[i]] + RESIDENCY)
+        fail($sformatf("sender %0d, resident since edge %0d or later, written back by edge %0d, before RESIDENCY_LIMIT",
+                       a[i], asked_at[a[i]], z));
+      if (z >= 0 && (first_a < 0 || z < first_a))
+        first_a = z;
+      if (z > last_a)
+        last_a = z;
+    end
+    $display("rce_tb: cycle %0d: A senders written back from edge %0d to %0d, hold set at %0d, requests from %0d",
+             cycle, first_a, last_a, w, asked_at[a[0]]);
+
+    step("pending senders admitted under the hold");
+    while (cycle < first_a + 200)
+      @(posedge core_clk);
+    t_pending = cycle;
+    for (int j = 0; j < 8; j++)
+      request(p[j], model.target[p[j]]);
+    wait_sent();
+    do begin
+      cycles(8);
+      left = 0;
+      for (int j = 0; j < 8; j++)
+        if (zero_grant_at(p[j], t_pending) < 0)
+          left++;
+    end while (left > 0 && cycle < t_pending + RESIDENCY + TURN);
+    for (int j = 0; j < 8; j++) begin
+      z = zero_grant_at(p[j], t_pending);
+      $display("rce_tb: cycle %0d: sender %0d, pending at the hold, size-0 grant at edge %0d", cycle, p[j], z);
+      if (z < 0)
+        fail($sformatf("sender %0d not written back under the hold by edge %0d", p[j], cycle));
+      else if (z < first_a - 10 + RESIDENCY)
+        fail($sformatf("sender %0d answered at edge %0d, so it was not resident for RESIDENCY_LIMIT from the first write-back at %0d",
+                       p[j], z, first_a));
+    end
+    if (!hold_on)
+      fail("hold not set across both limits");
+
+    write_ctrl(1'b1, 1'b0, w, 1'b1);
+    cycles(200);
+    hold_end();
+  endtask
+
+  // An entry at its limit owes a size-0 grant under the hold when a sender
+  // becomes pending. Its grant size is 0, so it is not eligible, and it is
+  // given up after IDLE_LIMIT. Its size-0 grant then leaves from the queue and
+  // the pending sender takes the entry.
+  task automatic test_hold_idle();
+    localparam int IDLE = 32;
+    int k;
+    int q;
+    longint w;
+    longint t0;
+    longint t_pending;
+    longint z;
+    hold_start("hold_idle", 4000);
+    write_reg(ADDR_QUANTUM, 64'd1);
+    write_reg(ADDR_IDLE_LIMIT, 64'(IDLE));
+    write_reg(ADDR_RESIDENCY_LIMIT, 64'hffff);
+    write_reg(ADDR_CTRL, 64'd1);
+    k = 1290;
+    q = 1291;
+    write_state(k, 4'd0, 12'd0, 16'd0, 16'd0, 16'd0);
+    write_state(q, 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
+    for (int i = 0; i < ACTIVE_ENTRIES - 1; i++)
+      write_state(spread(1300, i), 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
+    wait_sent();
+    cycles(20);
+    clear_wait_marks();
+    request(k, 16'd100);
+    for (int i = 0; i < ACTIVE_ENTRIES - 1; i++)
+      request(spread(1300, i), 16'd1000);
+    wait_sent();
+    cycles(6 * ACTIVE_ENTRIES);
+    expect_grants(k, 0, 16'd0, 4, 4, 0, 0, "K up to its limit");
+
+    write_ctrl(1'b1, 1'b1, w, 1'b1);
+    t0 = cycle;
+    request(k, model.target[k]);
+    wait_sent();
+    cycles(20);
+    if (zero_grant_at(k, t0) >= 0)
+      fail("K's size-0 grant left under the hold with no sender pending");
+    t_pending = cycle;
+    request(q, 16'd50);
+    cycles(IDLE + 60);
+    z = zero_grant_at(k, t0);
+    $display("rce_tb: cycle %0d: K's size-0 grant at edge %0d, Q pending from edge %0d", cycle, z, t_pending);
+    if (z < 0 || z > t_pending + IDLE + 40)
+      fail($sformatf("K, at its limit and owed a size-0 grant, not given up by edge %0d with Q pending from edge %0d (size-0 grant at %0d)",
+                     t_pending + IDLE + 40, t_pending, z));
+
+    t0 = cycle;
+    request(q, model.target[q]);
+    wait_sent();
+    cycles(40);
+    if (zero_grant_at(q, t0) >= 0)
+      fail("Q's size-0 grant left under the hold, so Q was not admitted into K's entry");
+    write_ctrl(1'b1, 1'b0, w, 1'b1);
+    cycles(100);
+    hold_end();
+  endtask
+
+  // Data descriptors for senders with no demand, to fill the response queue
+  function automatic bit [127:0] filler(int k);
+    return data_desc(11'(spread(1500, k)), 16'(k), 16'(k), 5'd1, junk());
+  endfunction
+
+  // A CTRL write that waits at C1 behind a data descriptor whose response
+  // cannot be queued while ack_ready is low. A first pass counts the data
+  // descriptors that the engine takes with ack_ready low; the second sends two
+  // fewer, then the write and a read of CTRL, which take the last two places,
+  // and one more data descriptor, which must not be taken. The write is then
+  // carried out after the first response taken once ack_ready rises (edge
+  // release + 2 or later) and at least six edges before the read's response.
+  task automatic blocked_ctrl(bit enable, bit hold, output longint w_first, output longint w_last);
+    int taken;
+    int start_count;
+    int write_tag;
+    int read_tag;
+    int n;
+    longint accepted;
+    longint released;
+    bit [63:0] value;
+    value = {62'd0, hold, enable};
+    wait_responses();
+    cycles(4);
+    ack_hold_low = 1'b1;
+    cycles(3);
+    start_count = headers_accepted;
+    for (int k = 0; k < 40; k++)
+      send(filler(k));
+    cycles(60);
+    taken = headers_accepted - start_count;
+    if (hdr_ready)
+      fail("hdr_ready high with data descriptors waiting and ack_ready low");
+    ack_hold_low = 1'b0;
+    wait_responses();
+    cycles(4);
+
+    step($sformatf("CTRL write of %0d behind %0d data descriptors, ack_ready low", value, taken - 2));
+    write_tag = next_tag;
+    read_tag = (next_tag + 1) % 256;
+    next_tag = (next_tag + 2) % 256;
+    tag_accepted[write_tag] = -1;
+    tag_accepted[read_tag] = -1;
+    read_seen[read_tag] = 1'b0;
+    ack_hold_low = 1'b1;
+    cycles(3);
+    start_count = headers_accepted;
+    for (int k = 0; k < taken - 2; k++)
+      send(filler(40 + k));
+    send(config_desc(1'b1, ADDR_CTRL, 8'(write_tag), value, junk()));
+    send(config_desc(1'b0, ADDR_CTRL, 8'(read_tag), 64'd0, junk()));
+    send(filler(80));
+    n = 0;
+    while (tag_accepted[read_tag] < 0) begin
+      @(posedge core_clk);
+      if (++n > 200)
+        timeout("the CTRL write and read to be taken with ack_ready low");
+    end
+    accepted = tag_accepted[write_tag];
+    cycles(60);
+    if (headers_accepted - start_count != taken)
+      fail($sformatf("%0d descriptors taken with ack_ready low around the CTRL write, expected %0d", headers_accepted - start_count, taken));
+    if (hold && grants_between(accepted + 3, cycle) < 50)
+      fail($sformatf("only %0d grants of nonzero size in the %0d cycles after the CTRL write was taken, though it waited",
+                     grants_between(accepted + 3, cycle), cycle - accepted - 3));
+    if (!hold && grants_between(accepted + 3, cycle) != 0)
+      fail("grants of nonzero size after a CTRL write that clears the hold was taken, though it waited");
+    released = cycle;
+    ack_hold_low = 1'b0;
+    n = 0;
+    while (!read_seen[read_tag]) begin
+      @(posedge core_clk);
+      if (++n > 200)
+        timeout("the read of CTRL behind the blocked write");
+    end
+    wait_responses();
+    w_first = released + 2;
+    w_last = tag_answered[read_tag] - 6;
+    if (read_value[read_tag] != value)
+      fail($sformatf("CTRL reads %0d right behind a blocked write of %0d", read_value[read_tag], value));
+    $display("rce_tb: cycle %0d: CTRL write taken at edge %0d, carried out from edge %0d to %0d",
+             cycle, accepted, w_first, w_last);
+  endtask
+
+  task automatic test_hold_blocked();
+    longint w_first;
+    longint w_last;
+    longint resumed;
+    hold_start("hold_blocked", 6000);
+    write_reg(ADDR_QUANTUM, 64'd1);
+    write_reg(ADDR_IDLE_LIMIT, 64'hffff);
+    write_reg(ADDR_RESIDENCY_LIMIT, 64'hffff);
+    write_reg(ADDR_CTRL, 64'd1);
+    for (int i = 0; i < 16; i++) begin
+      write_state(spread(500, i), 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
+      request(spread(500, i), 16'd3000);
+    end
+    wait_sent();
+    cycles(30);
+
+    blocked_ctrl(1'b1, 1'b1, w_first, w_last);
+    if (grants_between(w_first + 1, w_last + 3) == 0)
+      fail($sformatf("no grant of nonzero size after edge %0d, start_count which the blocked write cannot be carried out", w_first));
+    hold_changed(1'b1, w_last);
+    cycles(40);
+
+    blocked_ctrl(1'b1, 1'b0, w_first, w_last);
+    resumed = first_grant_after(hold_set_edge + 4);
+    if (resumed < w_first + 3 || resumed > w_last + 5)
+      fail($sformatf("after the blocked write that clears the hold, first grant of nonzero size at edge %0d, expected from %0d to %0d",
+                     resumed, w_first + 3, w_last + 5));
+    hold_changed(1'b0, w_first);
+    cycles(40);
+    hold_end();
+  endtask
+
+  // Headers at full rate under the hold: data for senders with no demand,
+  // requests from resident senders, register accesses and bitmap reads.
+  // QUANTUM changes under the hold and acts on the grants after it.
+  task automatic test_hold_traffic();
+    int resident [32];
+    int quiet [64];
+    int headers;
+    int next_quiet;
+    int next_resident;
+    longint w;
+    int eights;
+    hold_start("hold_traffic", 9000);
+    write_reg(ADDR_QUANTUM, 64'd4);
+    write_reg(ADDR_IDLE_LIMIT, 64'd64);
+    write_reg(ADDR_RESIDENCY_LIMIT, 64'd512);
+    write_reg(ADDR_CTRL, 64'd1);
+    for (int i = 0; i < 32; i++) begin
+      resident[i] = spread(600, i);
+      write_state(resident[i], 4'd15, 12'd0, 16'd0, 16'd0, 16'd0);
+      traffic_on[resident[i]] = 1'b1;
+      request(resident[i], 16'd3000);
+    end
+    for (int i = 0; i < 64; i++)
+      quiet[i] = spread(900, i);
+    wait_sent();
+    cycles(300);
+
+    write_ctrl(1'b1, 1'b1, w, 1'b1);
+    directed_only = 1'b1;
+    write_reg(ADDR_QUANTUM, 64'd8);
+    wait_sent();
+    step("headers under the hold");
+    window_headers = 0;
+    window_grants = 0;
+    window_cycles = 0;
+    window_open = 1'b1;
+    bounded_latency = 1'b1;
+    next_quiet = 0;
+    next_resident = 0;
+    for (int t = 0; t < 600; t++) begin
+      while (header_queue.size() < 4) begin
+        int pick;
+        pick = random_range(0, 99);
+        if (pick < 70) begin
+          send(random_data_for(quiet[next_quiet], -10, 70));
+          next_quiet = (next_quiet + 1) % 64;
+        end else if (pick < 85) begin
+          request(resident[next_resident], model.target[resident[next_resident]] + 16'd8);
+          next_resident = (next_resident + 1) % 32;
+        end else if (pick < 95)
+          send(config_desc(1'b0, 16'(random_range(0, 3)), 8'(random64()), 64'd0, junk()));
+        else begin
+          send(config_desc(1'b0, ADDR_BITMAP + 16'(quiet[next_quiet]), 8'(random64()), 64'd0, junk()));
+          next_quiet = (next_quiet + 1) % 64;
+        end
+      end
+      @(posedge core_clk);
+    end
+    window_open = 1'b0;
+    bounded_latency = 1'b0;
+    headers = (window_headers * 1000) / window_cycles;
+    $display("rce_tb: cycle %0d: %0d headers per 1000 cycles under the hold", cycle, headers);
+    if (headers < 990)
+      fail($sformatf("%0d headers per 1000 cycles under the hold, below one per cycle", headers));
+    wait_responses();
+
+    step("state words of resident senders under the hold");
+    for (int i = 0; i < 32; i += 8) begin
+      int s;
+      s = resident[i];
+      read_expect(ADDR_STATE + 16'(s), state_word(model.limit[s], 12'(model.target[s] - model.credit[s]), model.credit[s],
+                                                   model.consumed[s], model.base[s]), "resident sender under the hold");
+    end
+    directed_only = 1'b0;
+    cycles(100);
+    write_ctrl(1'b1, 1'b0, w, 1'b1);
+    cycles(100);
+    eights = 0;
+    foreach (grant_log[i])
+      if (grant_log[i].at > w && grant_log[i].size == 8)
+        eights++;
+    if (eights == 0)
+      fail("no grant of 8 records after the hold, though QUANTUM was written to 8 under it");
+    for (int i = 0; i < 32; i++)
+      traffic_on[resident[i]] = 1'b0;
+    drain(100);
+    final_reads();
+    hold_end();
+  endtask
+
+  // A core reset with the bit set: CTRL reads 0 at the first access after it,
+  // and a write giving demand leads to grants with no write of CTRL
+  task automatic test_hold_reset();
+    int tag;
+    longint w;
+    longint t0;
+    hold_start("hold_reset", 3000);
+    write_reg(ADDR_QUANTUM, 64'd16);
+    write_ctrl(1'b1, 1'b1, w);
+    write_state(50, 4'd15, 12'd40, 16'd100, 16'd100, 16'd100);
+    wait_responses();
+    cycles(60);
+    expect_grants(50, 0, 16'd100, 0, 0, 0, 0, "sender given demand under the hold");
+    judge_hold(cycle + 1);
+
+    // The read waits on the link through the reset and is taken at edge 260
+    step("core reset with the hold set");
+    fork
+      pulse_core_reset(4);
+      begin
+        cycles(6);
+        read_reg(ADDR_CTRL, tag);
+      end
+    join
+    wait_ready();
+    if (!accepted_at_260)
+      fail("no header accepted at edge 260 after the core reset");
+    wait_responses();
+    if (!read_seen[tag] || read_value[tag] != 64'd0)
+      fail($sformatf("CTRL reads %0d at the first access after a core reset with the hold set", read_value[tag]));
+    clear_wait_marks();
+    t0 = cycle;
+    write_state(51, 4'd15, 12'd40, 16'd200, 16'd200, 16'd200);
+    cycles(60);
+    expect_grants(51, t0, 16'd200, 40, 40, 0, 0, "sender given demand after the reset");
+    hold_end();
+  endtask
+
+  // ENABLE and GRANT_HOLD are written together and apart
+  task automatic test_hold_enable();
+    int a;
+    int r;
+    int b;
+    int c;
+    int quiet;
+    longint w;
+    longint t0;
+    longint t1;
+    hold_start("hold_enable", 5000);
+    write_reg(ADDR_QUANTUM, 64'd16);
+    write_reg(ADDR_IDLE_LIMIT, 64'hffff);
+    write_reg(ADDR_RESIDENCY_LIMIT, 64'hffff);
+    a = 1700;
+    r = 1701;
+    b = 1702;
+    c = 1703;
+    quiet = 1710;
+    write_state(a, 4'd15, 12'd0, 16'd100, 16'd100, 16'd100);
+    write_state(r, 4'd0, 12'd10, 16'd204, 16'd200, 16'd200);
+    write_state(b, 4'd15, 12'd0, 16'd300, 16'd300, 16'd300);
+    write_state(c, 4'd15, 12'd0, 16'd400, 16'd400, 16'd400);
+    write_state(quiet, 4'd15, 12'd0, 16'd500, 16'd500, 16'd500);
+    wait_responses();
+    cycles(40);
+    t0 = cycle;
+
+    step("ENABLE and GRANT_HOLD set by one write");
+    write_ctrl(1'b1, 1'b1, w);
+    keep_acks = 1'b1;
+    send(data_desc(11'(a), 16'd1, 16'd100, 5'd4, junk()));
+    check_last_ack(a, 16'd1, 16'd104, 64'd0, 1'b0, 1'b0, "data with ENABLE and GRANT_HOLD set");
+    request(a, 16'd140);
+    request(r, model.target[r]);
+    wait_sent();
+    cycles(30);
+    read_expect(ADDR_STATE + 16'(a), state_word(4'd15, 12'd40, 16'd100, 16'd104, 16'd104), "request under the hold");
+    expect_grants(a, t0, 16'd100, 0, 0, 0, 0, "A under the hold");
+    expect_grants(r, t0, 16'd204, 0, 0, 0, 0, "R under the hold");
+
+    step("ENABLE 0 and GRANT_HOLD 1");
+    write_ctrl(1'b0, 1'b1, w);
+    t1 = cycle;
+    send(data_desc(11'(b), 16'd1, 16'd300, 5'd4, junk()));
+    request(b, 16'd340);
+    request(quiet, 16'd500);
+    send(data_desc(11'(c), 16'd1, 16'd400, 5'd2, junk()));
+    write_state(c, 4'd15, 12'd30, 16'd400, 16'd400, 16'd400);
+    read_expect(ADDR_DISABLED_DROP_COUNT, 64'd4, "DISABLED_DROP_COUNT with ENABLE 0 and GRANT_HOLD 1");
+    read_expect(ADDR_STATE + 16'(r), state_word(4'd0, 12'd10, 16'd204, 16'd200, 16'd200), "R written back");
+    cycles(30);
+    expect_grants(r, t1, 16'd204, 0, 0, 1, 1, "R written back with ENABLE 0 and GRANT_HOLD 1");
+    expect_grants(quiet, t1, 16'd500, 0, 0, 0, 0, "request dropped with ENABLE 0");
+    expect_grants(c, t1, 16'd400, 0, 0, 0, 0, "C given demand with ENABLE 0 and GRANT_HOLD 1");
+
+    step("ENABLE 1 and GRANT_HOLD 0");
+    write_ctrl(1'b1, 1'b0, w, 1'b1);
+    cycles(60);
+    expect_grants(a, w, 16'd100, 40, 40, 0, 0, "A after the hold");
+    expect_grants(c, w, 16'd400, 30, 30, 0, 0, "C after the hold");
+
+    step("both bits set, then both cleared");
+    write_state(b, 4'd15, 12'd50, 16'd300, 16'd300, 16'd300);
+    write_ctrl(1'b1, 1'b1, w);
+    write_state(c, 4'd15, 12'd60, 16'd430, 16'd400, 16'd400);
+    wait_responses();
+    cycles(20);
+    write_ctrl(1'b0, 1'b0, w, 1'b1);
+    cycles(60);
+    expect_grants(c, w, 16'd430, 34, 34, 0, 0, "C after both bits cleared");
+    write_reg(ADDR_CTRL, 64'd1);
+    wait_responses();
+    keep_acks = 1'b0;
+    final_reads();
+    hold_end();
+  endtask
+
+  // Every hold test in turn, each from a core reset
+  task automatic test_hold_all();
+    test_hold_bounds();
+    check_credit_edges();
+    test_hold_edges();
+    check_credit_edges();
+    test_hold_zero();
+    check_credit_edges();
+    test_hold_state_write();
+    check_credit_edges();
+    test_hold_limits();
+    check_credit_edges();
+    test_hold_blocked();
+    check_credit_edges();
+    test_hold_traffic();
+    check_credit_edges();
+    test_hold_enable();
+    check_credit_edges();
+    test_hold_reset();
+  endtask
+
   // End of run
   task automatic finish_bench();
     int total;
@@ -2737,9 +3709,18 @@ module rce_tb;
     lossy_heard = '0;
     lost_grants = 0;
     trace_base = 0;
+    hold_on = 1'b0;
+    hold_set_edge = -1;
+    directed_only = 1'b0;
+    gnt_low_from = -1;
+    gnt_low_to = -2;
+    hold_test = "";
+    hold_errors_before = 0;
     for (int i = 0; i < 256; i++) begin
       read_seen[i] = 1'b0;
       read_value[i] = '0;
+      tag_accepted[i] = -1;
+      tag_answered[i] = -1;
     end
     for (int s = 0; s < SENDERS; s++) begin
       traffic_on[s] = 1'b0;
@@ -2771,6 +3752,17 @@ module rce_tb;
       "single":       test_single();
       "passthru":     test_passthru();
       "random":       test_random();
+      "hold":         test_hold_all();
+      "hold_bounds":  test_hold_bounds();
+      "hold_edges":   test_hold_edges();
+      "hold_zero":    test_hold_zero();
+      "hold_state_write": test_hold_state_write();
+      "hold_limits":  test_hold_limits();
+      "hold_idle":    test_hold_idle();
+      "hold_blocked": test_hold_blocked();
+      "hold_traffic": test_hold_traffic();
+      "hold_enable":  test_hold_enable();
+      "hold_reset":   test_hold_reset();
       default:        fail({"unknown test ", test_name});
     endcase
     check_credit_edges();
