// Record tracker banks and the bitmap datapath.
// A data op reads its sender's 64-record bitmap at C1, takes a younger bitmap
// from the op two or three cycles ahead (C3 and C2) or from the write buffer,
// marks its records at C3 and flags duplicates and records beyond the window.
// At C4 the run of received records from bit 0 moves the window base, and the
// shifted bitmap is written back through the bank's write buffer at C5.
module rce_tracker
  import rce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         sweeping,
  input  logic [7:0]   sweep_address,

  // C1 issue
  input  logic         issue,
  input  op_t          c1_op,
  input  logic [7:0]   c1_bank,
  output logic [7:0]   tracker_read_safe,

  // Pipeline
  input  logic         c2_valid,
  input  logic [7:0]   c2_bank,
  input  logic         c2_tracker_far,
  input  logic         c3_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t          c3_op,
  input  logic [15:0]  c3_first,
  input  logic [4:0]   c3_count,
  input  logic [63:0]  c3_data,
  input  logic         c3_tracker_near,
  input  logic [15:0]  c3_base,
  input  logic         c4_valid,
  input  op_t          c4_op,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [6:0]   c4_trailing,
  output logic [6:0]   c4_high,
  input  logic         c5_valid,
  input  op_t          c5_op,
  input  logic [7:0]   c5_bank,
  output logic [63:0]  c5_map,
  output logic         c5_duplicate,
  output logic         c5_beyond
);

  logic [63:0]  map_select;
  logic [63:0]  c3_map;
  logic [63:0]  map;
  logic [15:0]  offset;
  logic         in_window;
  logic [6:0]   position;
  logic [15:0]  span;
  logic [95:0]  placed;
  logic [63:0]  mask;
  logic         behind;
  logic         beyond;
  logic         duplicate;
  logic [63:0]  c4_map;
  logic         c4_duplicate;
  logic         c4_beyond;
  logic [63:0]  shifted;
  logic         c3_clk;
  logic         c4_clk;
  logic         c5_clk;

  logic [7:0]   header_read;
  logic [7:0]   header_push;
  logic [7:0]   full;
  logic [63:0]  bank_data [BANKS];

  // Count of ones from bit 0 up to the first zero, 0 to 64
  function automatic logic [6:0] trailing_ones(logic [63:0] value);
    logic [63:0] found;
    logic [5:0]  index [64];
    for (int i = 0; i < 64; i++) begin
      found[i] = ~value[i];
      index[i] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        index[i] = found[2 * i] ? index[2 * i] : (index[2 * i + 1] | 6'(1 << level));
        found[i] = found[2 * i] | found[2 * i + 1];
      end
    end
    return found[0] ? {1'b0, index[0]} : 7'd64;
  endfunction

  // One past the highest set bit, 0 when none is set
  function automatic logic [6:0] highest_one(logic [63:0] value);
    logic [63:0] found;
    logic [5:0]  index [64];
    for (int i = 0; i < 64; i++) begin
      found[i] = value[i];
      index[i] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        index[i] = found[2 * i + 1] ? (index[2 * i + 1] | 6'(1 << level)) : index[2 * i];
        found[i] = found[2 * i] | found[2 * i + 1];
      end
    end
    return found[0] ? ({1'b0, index[0]} + 7'd1) : 7'd0;
  endfunction

  rce_clock_gate u_c3_gate (
    .clk       (clk),
    .enable    (c2_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (c3_clk)
  );

  rce_clock_gate u_c4_gate (
    .clk       (clk),
    .enable    (c3_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (c4_clk)
  );

  rce_clock_gate u_c5_gate (
    .clk       (clk),
    .enable    (c4_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (c5_clk)
  );

  // C2 bank select
  always_comb begin
    map_select = '0;
    for (int b = 0; b < BANKS; b++) begin
      map_select = map_select | ({64{c2_bank[b]}} & bank_data[b]);
    end
  end

  always_ff @(posedge c3_clk) begin
    c3_map <= c2_tracker_far ? c5_map : map_select;
  end

  // C3 record mask: offsets -16 to 79 map to bits 0 to 95 of placed
  assign map = c3_tracker_near ? c5_map : c3_map;
  assign offset = c3_first - c3_base;
  assign in_window = (offset[15:6] == 10'd0) | (offset[15:4] == 12'hfff);
  assign position = offset[6:0] + 7'd16;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      span[i] = 5'(i) < c3_count;
    end
  end

  assign placed = {80'd0, span} << position;
  assign mask = in_window ? placed[79:16] : 64'd0;
  assign behind = in_window ? |placed[15:0] : offset[15];
  assign beyond = in_window ? |placed[95:80] : ~offset[15];
  assign duplicate = behind | |(mask & map);

  always_ff @(posedge c4_clk) begin
    if (c3_op.data) begin
      c4_map <= map | mask;
    end else if ((c3_op.config_bitmap & c3_op.config_write) | c3_op.config_register) begin
      c4_map <= c3_data;
    end else begin
      c4_map <= map;
    end
    c4_duplicate <= duplicate;
    c4_beyond <= beyond;
  end

  // C4 edge advance. Both searches are halving trees, and the shift takes its
  // wide steps first, as the high count bits settle first.
  assign c4_trailing = trailing_ones(c4_map);
  assign c4_high = highest_one(c4_map);

  always_comb begin
    shifted = c4_map;
    for (int k = 6; k >= 0; k--) begin
      if (c4_trailing[k]) begin
        shifted = shifted >> (1 << k);
      end
    end
  end

  // C5; the bitmap resets to zero, so the write buffers fill with zeros for the sweep
  always_ff @(posedge c5_clk) begin
    if (rst) begin
      c5_map <= '0;
    end else if (c4_op.data) begin
      c5_map <= shifted;
    end else begin
      c5_map <= c4_map;
    end
    c5_duplicate <= c4_duplicate;
    c5_beyond <= c4_beyond;
  end

  // Banks: a read is refused only when the buffer is full and takes a write this cycle
  assign header_read = {BANKS{issue & uses_tracker(c1_op)}} & c1_bank;
  assign header_push = {BANKS{c5_valid & writes_tracker(c5_op)}} & c5_bank;
  assign tracker_read_safe = ~(full & header_push);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        macro_enable;
    logic        macro_write;
    logic [7:0]  macro_address;
    logic [63:0] macro_write_data;
    logic [63:0] macro_read_data;

    rce_write_buffer u_buffer (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .sweeping         (sweeping),
      .sweep_address    (sweep_address),
      .read             (header_read[b]),
      .read_address     (c1_op.sender[10:3]),
      .read_data        (bank_data[b]),
      .push             (header_push[b]),
      .push_address     (c5_op.sender[10:3]),
      .push_data        (c5_map),
      .full             (full[b]),
      .macro_enable     (macro_enable),
      .macro_write      (macro_write),
      .macro_address    (macro_address),
      .macro_write_data (macro_write_data),
      .macro_read_data  (macro_read_data)
    );

    rce_sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (macro_enable),
      .write_enable (macro_write),
      .address      (macro_address),
      .write_data   (macro_write_data),
      .read_data    (macro_read_data)
    );
  end

endmodule
