// Receive reliability engine, top level.
module rce
  import rce_pkg::*;
(
  input  logic         core_clk,
  input  logic         dp_clk,
  input  logic         core_rst_n,
  input  logic         dp_rst_n,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,

  output logic         gnt_valid,
  input  logic         gnt_ready,
  output logic [63:0]  gnt_data,

  output logic         ack_valid,
  input  logic         ack_ready,
  output logic [127:0] ack_data,

  input  logic [511:0] pt_in_data,
  input  logic [63:0]  pt_in_side,
  output logic [511:0] pt_out_data,
  output logic [63:0]  pt_out_side,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out
);

  // Resets
  logic         core_rst_sync_n;
  logic         dp_rst_sync_n;
  logic         rst;
  logic         dp_rst;

  // Intake
  logic         sweeping;
  logic [7:0]   sweep_address;
  logic [4:0]   quantum;
  logic [15:0]  idle_limit;
  logic [15:0]  residency_limit;
  logic         issue;
  op_t          c1_op;
  logic [7:0]   c1_bank;
  logic [15:0]  c1_sequence;
  logic [15:0]  c1_first;
  logic [4:0]   c1_count;
  logic [7:0]   c1_tag;
  logic [63:0]  c1_data;
  logic [7:0]   tracker_read_safe;
  logic [7:0]   state_read_safe;
  logic         ack_room;

  // Pipeline
  logic         c2_valid;
  logic [7:0]   c2_bank;
  logic         c2_tracker_far;
  logic         c3_valid;
  op_t          c3_op;
  logic [15:0]  c3_first;
  logic [4:0]   c3_count;
  logic [63:0]  c3_data;
  logic         c3_tracker_near;
  logic [15:0]  c3_base;
  logic         c4_valid;
  op_t          c4_op;
  logic [6:0]   c4_trailing;
  logic [6:0]   c4_high;
  logic         c5_valid;
  op_t          c5_op;
  logic [7:0]   c5_bank;
  logic [15:0]  c5_sequence;
  logic [7:0]   c5_tag;
  logic [63:0]  c5_word;
  logic [63:0]  c5_map;
  logic         c5_duplicate;
  logic         c5_beyond;
  logic [3:0]   responses_in_flight;

  // Scheduler
  logic         bc_valid;
  logic [1:0]   bc_kind;
  logic [10:0]  bc_sender;
  logic [15:0]  bc_base;
  logic [15:0]  bc_consumed;
  logic [3:0]   bc_limit;
  logic [15:0]  bc_credit;
  logic [11:0]  bc_demand;
  logic         bc_adds;
  logic [15:0]  bc_request_edge;
  logic         zero_room;
  logic         sop_valid;
  logic         sop_write;
  logic [10:0]  sop_sender;
  logic [63:0]  sop_wdata;
  logic         sop_accept;
  logic         sop_rvalid;
  logic [63:0]  sop_rdata;
  logic         sop_starved;
  logic         hold_valid;
  logic [10:0]  hold_sender;
  logic         evict_req;
  logic [10:0]  evict_sender;
  logic         evict_done;
  logic         grant_valid;

  // Reset synchronizers
  rce_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  rce_sync u_dp_reset_sync (
    .clk (dp_clk),
    .d   (dp_rst_n),
    .q   (dp_rst_sync_n)
  );

  assign rst = ~core_rst_sync_n;
  assign dp_rst = ~dp_rst_sync_n;

  // Pass-through
  rce_passthru u_passthru (
    .clk      (dp_clk),
    .rst      (dp_rst),
    .in_data  (pt_in_data),
    .in_side  (pt_in_side),
    .out_data (pt_out_data),
    .out_side (pt_out_side)
  );

  // Intake and configuration
  rce_intake u_intake (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (hdr_ready),
    .hdr_data          (hdr_data),
    .sweeping          (sweeping),
    .sweep_address     (sweep_address),
    .quantum           (quantum),
    .idle_limit        (idle_limit),
    .residency_limit   (residency_limit),
    .zero_room         (zero_room),
    .hold_valid        (hold_valid),
    .hold_sender       (hold_sender),
    .sop_starved       (sop_starved),
    .sop_bank          (sop_sender[2:0]),
    .evict_req         (evict_req),
    .evict_sender      (evict_sender),
    .evict_done        (evict_done),
    .tracker_read_safe (tracker_read_safe),
    .state_read_safe   (state_read_safe),
    .ack_room          (ack_room),
    .issue             (issue),
    .c1_op             (c1_op),
    .c1_bank           (c1_bank),
    .c1_sequence       (c1_sequence),
    .c1_first          (c1_first),
    .c1_count          (c1_count),
    .c1_tag            (c1_tag),
    .c1_data           (c1_data)
  );

  // Record tracker
  rce_tracker u_tracker (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .sweeping          (sweeping),
    .sweep_address     (sweep_address),
    .issue             (issue),
    .c1_op             (c1_op),
    .c1_bank           (c1_bank),
    .tracker_read_safe (tracker_read_safe),
    .c2_valid          (c2_valid),
    .c2_bank           (c2_bank),
    .c2_tracker_far    (c2_tracker_far),
    .c3_valid          (c3_valid),
    .c3_op             (c3_op),
    .c3_first          (c3_first),
    .c3_count          (c3_count),
    .c3_data           (c3_data),
    .c3_tracker_near   (c3_tracker_near),
    .c3_base           (c3_base),
    .c4_valid          (c4_valid),
    .c4_op             (c4_op),
    .c4_trailing       (c4_trailing),
    .c4_high           (c4_high),
    .c5_valid          (c5_valid),
    .c5_op             (c5_op),
    .c5_bank           (c5_bank),
    .c5_map            (c5_map),
    .c5_duplicate      (c5_duplicate),
    .c5_beyond         (c5_beyond)
  );

  // Sender state
  rce_sender_state u_sender_state (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .sweeping            (sweeping),
    .sweep_address       (sweep_address),
    .issue               (issue),
    .c1_op               (c1_op),
    .c1_bank             (c1_bank),
    .c1_sequence         (c1_sequence),
    .c1_first            (c1_first),
    .c1_count            (c1_count),
    .c1_tag              (c1_tag),
    .c1_data             (c1_data),
    .state_read_safe     (state_read_safe),
    .c2_valid            (c2_valid),
    .c2_bank             (c2_bank),
    .c2_tracker_far      (c2_tracker_far),
    .c3_valid            (c3_valid),
    .c3_op               (c3_op),
    .c3_first            (c3_first),
    .c3_count            (c3_count),
    .c3_data             (c3_data),
    .c3_tracker_near     (c3_tracker_near),
    .c3_base             (c3_base),
    .c4_valid            (c4_valid),
    .c4_op               (c4_op),
    .c4_trailing         (c4_trailing),
    .c4_high             (c4_high),
    .c5_valid            (c5_valid),
    .c5_op               (c5_op),
    .c5_bank             (c5_bank),
    .c5_sequence         (c5_sequence),
    .c5_tag              (c5_tag),
    .c5_word             (c5_word),
    .responses_in_flight (responses_in_flight),
    .bc_valid            (bc_valid),
    .bc_kind             (bc_kind),
    .bc_sender           (bc_sender),
    .bc_base             (bc_base),
    .bc_consumed         (bc_consumed),
    .bc_limit            (bc_limit),
    .bc_credit           (bc_credit),
    .bc_demand           (bc_demand),
    .bc_adds             (bc_adds),
    .bc_request_edge     (bc_request_edge),
    .sop_valid           (sop_valid),
    .sop_write           (sop_write),
    .sop_sender          (sop_sender),
    .sop_wdata           (sop_wdata),
    .sop_accept          (sop_accept),
    .sop_rvalid          (sop_rvalid),
    .sop_rdata           (sop_rdata)
  );

  // Grant scheduler
  rce_grant_sched #(
    .ACTIVE_DEPTH (ACTIVE_DEPTH_DEFAULT)
  ) u_grant_sched (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .quantum         (quantum),
    .idle_limit      (idle_limit),
    .residency_limit (residency_limit),
    .bc_valid        (bc_valid),
    .bc_kind         (bc_kind),
    .bc_sender       (bc_sender),
    .bc_base         (bc_base),
    .bc_consumed     (bc_consumed),
    .bc_limit        (bc_limit),
    .bc_credit       (bc_credit),
    .bc_demand       (bc_demand),
    .bc_adds         (bc_adds),
    .bc_request_edge (bc_request_edge),
    .zero_room       (zero_room),
    .sop_valid       (sop_valid),
    .sop_write       (sop_write),
    .sop_sender      (sop_sender),
    .sop_wdata       (sop_wdata),
    .sop_accept      (sop_accept),
    .sop_rvalid      (sop_rvalid),
    .sop_rdata       (sop_rdata),
    .sop_starved     (sop_starved),
    .hold_valid      (hold_valid),
    .hold_sender     (hold_sender),
    .evict_req       (evict_req),
    .evict_sender    (evict_sender),
    .evict_done      (evict_done),
    .gnt_valid       (grant_valid),
    .gnt_ready       (gnt_ready),
    .gnt_data        (gnt_data)
  );

  assign gnt_valid = grant_valid & ~rst;

  // Acknowledgment builder
  rce_ack_builder u_ack_builder (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .c5_valid            (c5_valid),
    .c5_op               (c5_op),
    .c5_sequence         (c5_sequence),
    .c5_tag              (c5_tag),
    .c5_word             (c5_word),
    .c5_map              (c5_map),
    .c5_duplicate        (c5_duplicate),
    .c5_beyond           (c5_beyond),
    .responses_in_flight (responses_in_flight),
    .ack_room            (ack_room),
    .ack_valid           (ack_valid),
    .ack_ready           (ack_ready),
    .ack_data            (ack_data)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
