// Field positions, types and sizes used across the receive reliability engine.
package rce_pkg;

  localparam int SENDER_BITS = 11;
  localparam int BANKS = 8;
  localparam int ACTIVE_DEPTH_DEFAULT = 32;

  // Header descriptor
  localparam int HDR_TYPE_HI = 127;
  localparam int HDR_TYPE_LO = 126;
  localparam int HDR_SENDER_HI = 125;
  localparam int HDR_SENDER_LO = 115;
  localparam int HDR_SEQUENCE_HI = 111;
  localparam int HDR_SEQUENCE_LO = 96;
  localparam int HDR_FIRST_HI = 95;
  localparam int HDR_FIRST_LO = 80;
  localparam int HDR_COUNT_HI = 79;
  localparam int HDR_COUNT_LO = 75;
  localparam int HDR_TAG_HI = 87;
  localparam int HDR_TAG_LO = 80;
  localparam int HDR_WRITE = 72;
  localparam int HDR_DATA_HI = 63;
  localparam int HDR_DATA_LO = 0;

  localparam logic [1:0] TYPE_DATA = 2'd0;
  localparam logic [1:0] TYPE_REQUEST = 2'd1;
  localparam logic [1:0] TYPE_CONFIG = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  // State word
  typedef struct packed {
    logic [3:0]  limit;
    logic [11:0] demand;
    logic [15:0] credit;
    logic [15:0] consumed;
    logic [15:0] base;
  } state_word_t;

  // Response descriptor
  localparam int RSP_KIND_HI = 127;
  localparam int RSP_KIND_LO = 126;
  localparam int RSP_SENDER_HI = 125;
  localparam int RSP_SENDER_LO = 115;
  localparam int RSP_SEQUENCE_HI = 111;
  localparam int RSP_SEQUENCE_LO = 96;
  localparam int RSP_BASE_HI = 95;
  localparam int RSP_BASE_LO = 80;
  localparam int RSP_DUPLICATE = 79;
  localparam int RSP_BEYOND = 78;
  localparam int RSP_DATA_HI = 63;
  localparam int RSP_DATA_LO = 0;

  localparam logic [1:0] KIND_ACK = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;

  // Broadcast kinds
  localparam logic [1:0] BC_DATA = 2'd0;
  localparam logic [1:0] BC_REQUEST = 2'd1;
  localparam logic [1:0] BC_CONFIG = 2'd2;

  // Configuration spaces and registers
  localparam logic [3:0] SPACE_STATE = 4'h1;
  localparam logic [3:0] SPACE_BITMAP = 4'h2;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_QUANTUM = 16'h0001;
  localparam logic [15:0] ADDR_IDLE_LIMIT = 16'h0002;
  localparam logic [15:0] ADDR_RESIDENCY_LIMIT = 16'h0003;
  localparam logic [15:0] ADDR_BAD_DESC_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_DISABLED_DROP_COUNT = 16'h0011;

  localparam logic [4:0] QUANTUM_RESET = 5'd16;
  localparam logic [15:0] IDLE_LIMIT_RESET = 16'd256;
  localparam logic [15:0] RESIDENCY_LIMIT_RESET = 16'd4096;

  // Header op after decode
  /* verilator lint_off UNUSEDSIGNAL */
  typedef struct packed {
    logic                   data;
    logic                   request;
    logic                   config_state;
    logic                   config_bitmap;
    logic                   config_register;
    logic                   config_write;
    logic [SENDER_BITS-1:0] sender;
  } op_t;

  function automatic logic uses_tracker(op_t op);
    return op.data | op.config_bitmap;
  endfunction

  function automatic logic uses_state(op_t op);
    return op.data | op.request | op.config_state;
  endfunction

  function automatic logic writes_tracker(op_t op);
    return op.data | (op.config_bitmap & op.config_write);
  endfunction

  function automatic logic writes_state(op_t op);
    return op.data | op.request | (op.config_state & op.config_write);
  endfunction

  function automatic logic has_response(op_t op);
    return op.data | ((op.config_state | op.config_bitmap | op.config_register) & ~op.config_write);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Response record as queued, before the zero fields are added
  typedef struct packed {
    logic        read;
    logic [10:0] sender;
    logic [15:0] packet_sequence;
    logic [15:0] base;
    logic        duplicate;
    logic        beyond;
    logic [63:0] data;
  } response_t;

endpackage
