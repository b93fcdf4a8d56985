# Sign-off settings that every database of the block rce shares
# Time-outs five times the tools' own: the bench of the grant hold compiles to
# about 31 MB of C++, and make signoff builds three benches at once
patience = 5

# Memories
[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into 18 chains in layout"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dp_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through its own two-flop synchronizer"

# Reserved bits of the links
[[allow]]
what = "constant_output"
names = [
  "ack_data[112]", "ack_data[113]", "ack_data[114]", "ack_data[127]",
  "ack_data[64]", "ack_data[65]", "ack_data[66]", "ack_data[67]",
  "ack_data[68]", "ack_data[69]", "ack_data[70]", "ack_data[71]",
  "ack_data[72]", "ack_data[73]", "ack_data[74]", "ack_data[75]",
  "ack_data[76]", "ack_data[77]", "gnt_data[0]", "gnt_data[1]",
  "gnt_data[2]", "gnt_data[3]", "gnt_data[4]", "gnt_data[5]",
  "gnt_data[6]", "gnt_data[7]", "gnt_data[8]", "gnt_data[9]",
  "gnt_data[10]", "gnt_data[11]", "gnt_data[12]", "gnt_data[13]",
  "gnt_data[14]", "gnt_data[15]", "gnt_data[16]", "gnt_data[17]",
  "gnt_data[18]", "gnt_data[19]", "gnt_data[20]", "gnt_data[21]",
  "gnt_data[22]", "gnt_data[23]", "gnt_data[24]", "gnt_data[25]",
  "gnt_data[26]", "gnt_data[27]", "gnt_data[28]", "gnt_data[29]",
  "gnt_data[30]", "gnt_data[31]"
]
reason = "reserved response and grant bits, and the upper bit of the response kind, are zero by the interface specification"

[[allow]]
what = "unread_input"
names = [
  "hdr_data[112]", "hdr_data[113]", "hdr_data[114]", "hdr_data[73]",
  "hdr_data[74]", "hdr_data[64]", "hdr_data[65]", "hdr_data[66]",
  "hdr_data[67]", "hdr_data[68]", "hdr_data[69]", "hdr_data[70]",
  "hdr_data[71]"
]
reason = "reserved bits of the header descriptor, which the engine ignores by the interface specification"

# Power, fed at the bumps: 16 um pads on a lattice of 25 um centred on the die,
# each net's bumps 50 um apart and the two nets' arrays offset by half a pitch,
# 15 bumps each. The feed points are in signoff/rce_power.toml, which the flow's
# drop stage writes.
[power]
mode = "func"
# The workload's measured window, which leaves out the reset sweep and the
# drain before the bench's closing check of every sender
from_ns = "workload_window_from_ns"
to_ns = "workload_window_to_ns"
