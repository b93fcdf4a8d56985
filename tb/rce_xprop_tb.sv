// Four-state bench of rce that fails on any unknown control output once a reset has acted
`timescale 1ns/1ps
module rce_xprop_tb;

  localparam real CORE_PERIOD_NS = 1.25;
  localparam real DP_PERIOD_NS = 1.0;
  localparam int RESET_CYCLES = 4;
  localparam int READY_LIMIT = 400;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int SENDERS = 24;
  localparam int REPORTED = 10;

  // Clocks
  logic core_clk = 1'b0;
  logic dp_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  // dp_clk edges never meet core_clk edges
  initial begin
    #0.37;
    forever #(DP_PERIOD_NS / 2) dp_clk = ~dp_clk;
  end

  // Design
  logic         core_rst_n = 1'b0;
  logic         dp_rst_n = 1'b0;
  logic         hdr_valid = 1'b0;
  logic         hdr_ready;
  logic [127:0] hdr_data = '0;
  logic         gnt_valid;
  logic         gnt_ready = 1'b1;
  logic [63:0]  gnt_data;
  logic         ack_valid;
  logic         ack_ready = 1'b1;
  logic [127:0] ack_data;
  logic [511:0] pt_in_data = '0;
  logic [63:0]  pt_in_side = '0;
  logic [511:0] pt_out_data;
  logic [63:0]  pt_out_side;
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
    .scan_en     (1'b0),
    .scan_in     (18'd0),
    .scan_out    (scan_out)
  );

  // Descriptors, as the interface specification lays them out
  function automatic logic [127:0] data_descriptor(int sender, int packet, int first, int count);
    logic [127:0] d = '0;
    d[127:126] = 2'd0;
    d[125:115] = 11'(sender);
    d[111:96] = 16'(packet);
    d[95:80] = 16'(first);
    d[79:75] = 5'(count);
    return d;
  endfunction

  function automatic logic [127:0] request_descriptor(int sender, int request_edge);
    logic [127:0] d = '0;
    d[127:126] = 2'd1;
    d[125:115] = 11'(sender);
    d[95:80] = 16'(request_edge);
    return d;
  endfunction

  function automatic logic [127:0] config_descriptor(bit write, int address, int tag, logic [63:0] value);
    logic [127:0] d = '0;
    d[127:126] = 2'd2;
    d[111:96] = 16'(address);
    d[87:80] = 8'(tag);
    d[72] = write;
    d[63:0] = value;
    return d;
  endfunction

  // Traffic starts with the enable write, then mixes requests, data in order
  // with a few gaps and repeats, configuration reads and reserved descriptors
  int unsigned random_state = 32'h1234_5678;
  int          issued;
  int          next_record[SENDERS];
  int          request_edge[SENDERS];

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // A core reset clears every sender and ENABLE
  function automatic void restart_traffic();
    issued = 0;
    foreach (next_record[sender]) begin
      next_record[sender] = 0;
      request_edge[sender] = 0;
    end
  endfunction

  function automatic logic [127:0] next_descriptor();
    int unsigned pick = random_next();
    int sender = int'(pick % SENDERS);
    int count = 1 + int'((pick >> 8) % 8);
    logic [127:0] d;
    issued++;
    if (issued == 1)
      return config_descriptor(1'b1, 16'h0000, 1, 64'd1);
    case ((pick >> 16) % 10)
      0, 1: begin
        request_edge[sender] += 16;
        d = request_descriptor(sender, request_edge[sender]);
      end
      2: d = config_descriptor(1'b0, (pick >> 24) % 2 ? 16'h0001 : 16'h1000 + sender, issued, '0);
      3: d = {2'd3, 126'(pick)};
      4: d = data_descriptor(sender, issued, next_record[sender] - count, count);
      default: begin
        // Now and then a record is skipped, so a hole stays open for a while
        if ((pick >> 28) == 0)
          next_record[sender] += 1;
        d = data_descriptor(sender, issued, next_record[sender], count);
        next_record[sender] += count;
      end
    endcase
    return d;
  endfunction

  // Links, handled at the falling edge of core_clk. A transfer happened at the
  // rising edge just passed when valid and ready were high at the fall before it.
  bit          offering;
  logic        hdr_ready_seen;
  logic        gnt_valid_seen;
  logic        ack_valid_seen;
  int          accepted;
  int          grants;
  int          responses;

  // Checks from the cycle after edge 2 of the first core reset on
  int          reset_edges;
  bit          checking;
  int          cycles_checked;
  int          unknown_cycles;

  always @(posedge core_clk)
    if (!core_rst_n && !checking)
      reset_edges++;

  task automatic report_unknown(string what);
    unknown_cycles++;
    if (unknown_cycles <= REPORTED)
      $error("checked cycle %0d: %s", cycles_checked, what);
  endtask

  always @(negedge core_clk) begin
    if (hdr_valid && hdr_ready_seen === 1'b1) begin
      accepted++;
      hdr_valid = 1'b0;
    end
    if (gnt_valid_seen === 1'b1 && gnt_ready)
      grants++;
    if (ack_valid_seen === 1'b1 && ack_ready)
      responses++;

    hdr_ready_seen = hdr_ready;
    gnt_valid_seen = gnt_valid;
    ack_valid_seen = ack_valid;
    if (!checking && reset_edges >= 2)
      checking = 1'b1;
    if (checking) begin
      cycles_checked++;
      if ($isunknown({hdr_ready, gnt_valid, ack_valid}))
        report_unknown($sformatf("hdr_ready %b, gnt_valid %b, ack_valid %b", hdr_ready, gnt_valid, ack_valid));
      else if (gnt_valid && $isunknown(gnt_data))
        report_unknown($sformatf("gnt_data %h while gnt_valid is high", gnt_data));
      else if (ack_valid && $isunknown(ack_data))
        report_unknown($sformatf("ack_data %h while ack_valid is high", ack_data));
    end

    if (offering && !hdr_valid && random_next() % 8 != 0) begin
      hdr_data = next_descriptor();
      hdr_valid = 1'b1;
    end
    gnt_ready = random_next() % 8 != 0;
    ack_ready = random_next() % 8 != 0;
  end

  always @(negedge dp_clk) begin
    pt_in_data = {16{random_next()}};
    pt_in_side = {2{random_next()}};
  end

  // Sequence
  task automatic wait_ready();
    int waited = 0;
    while (hdr_ready_seen !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > READY_LIMIT) begin
        $error("hdr_ready not high %0d cycles after the reset", READY_LIMIT);
        finish_run();
      end
    end
  endtask

  task automatic finish_run();
    $display("XPROP cycles %0d checked, %0d with an unknown output; %0d headers, %0d grants, %0d responses",
             cycles_checked, unknown_cycles, accepted, grants, responses);
    if (accepted == 0 || grants == 0 || responses == 0)
      $error("the run carried no traffic on some link");
    else if (unknown_cycles == 0)
      $display("XPROP PASS");
    $finish;
  endtask

  initial begin
    // Both resets from time 0, past the minimum length
    repeat (RESET_CYCLES + 2) @(negedge core_clk);
    core_rst_n = 1'b1;
    dp_rst_n = 1'b1;
    wait_ready();

    offering = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge core_clk);

    // A core reset alone in mid-traffic, at the minimum length; it clears
    // ENABLE, so the enable is written again first
    @(posedge core_clk);
    #(0.3 * CORE_PERIOD_NS);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(0.3 * CORE_PERIOD_NS);
    core_rst_n = 1'b1;
    restart_traffic();
    wait_ready();
    repeat (TRAFFIC_CYCLES / 2) @(negedge core_clk);

    // A pass-through reset alone
    @(posedge dp_clk);
    #(0.3 * DP_PERIOD_NS);
    dp_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge dp_clk);
    #(0.3 * DP_PERIOD_NS);
    dp_rst_n = 1'b1;
    repeat (TRAFFIC_CYCLES / 2) @(negedge core_clk);

    offering = 1'b0;
    repeat (50) @(negedge core_clk);
    finish_run();
  end

  // Watchdog
  initial begin
    #(4 * (READY_LIMIT + TRAFFIC_CYCLES) * CORE_PERIOD_NS);
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
