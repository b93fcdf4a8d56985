# Sign-off configuration of the kit-update ECO of the block rce: the same
# limits, the derived extraction rules at every corner, and what the ECO must
# leave as the release database has it
include = "signoff/rce.limits.toml"
name = "rce_eco"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/rce.v"
def = "build/flow/eco/final/rce.def"
gds = "build/flow/eco/final/rce.gds"

# Corners, each extracted with the kit update's rules, every routing layer's
# capacitance 8 % above the kit's (make kit-update)
[[corner]]
name = "SS"
role = "slow"
rcx = "build/flow/kit_update/rc/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/flow/kit_update/rc/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/flow/kit_update/rc/rcx_patterns.rules"

# The release database, and what the ECO leaves as it was
[frozen]
start = "build/flow/final/rce.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the kit update changes cells and the nets on them; ports, pins and their order, the outline, the clock tree, the places of every cell the ECO does not replace, and the supply-only layers M8, M9, V7 and V8 stay as signed off"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
# 15 bumps each. The points below are written by the flow's ir stage
# (flow/ir.tcl, make ir, build/flow/ir/sources.toml) and copied here.
[power]
mode = "func"
# The workload's measured window, which leaves out the reset sweep and the
# drain before the bench's closing check of every sender
from_ns = "workload_window_from_ns"
to_ns = "workload_window_to_ns"
sources.VDD = [["M9", 11.160, 10.610], ["M9", 11.160, 14.610], ["M9", 11.160, 18.610], ["M9", 11.160, 22.610], ["M9", 3.160, 10.610], ["M9", 3.160, 14.610], ["M9", 3.160, 18.610], ["M9", 3.160, 22.610], ["M9", 7.160, 10.610], ["M9", 7.160, 14.610], ["M9", 7.160, 18.610], ["M9", 7.160, 22.610], ["M9", 11.160, 60.610], ["M9", 11.160, 64.610], ["M9", 11.160, 68.610], ["M9", 11.160, 72.610], ["M9", 3.160, 60.610], ["M9", 3.160, 64.610], ["M9", 3.160, 68.610], ["M9", 3.160, 72.610], ["M9", 7.160, 60.610], ["M9", 7.160, 64.610], ["M9", 7.160, 68.610], ["M9", 7.160, 72.610], ["M9", 11.160, 110.610], ["M9", 11.160, 114.610], ["M9", 11.160, 118.610], ["M9", 11.160, 122.610], ["M9", 3.160, 110.610], ["M9", 3.160, 114.610], ["M9", 3.160, 118.610], ["M9", 3.160, 122.610], ["M9", 7.160, 110.610], ["M9", 7.160, 114.610], ["M9", 7.160, 118.610], ["M9", 7.160, 122.610], ["M9", 51.160, 10.610], ["M9", 51.160, 14.610], ["M9", 51.160, 18.610], ["M9", 51.160, 22.610], ["M9", 55.160, 10.610], ["M9", 55.160, 14.610], ["M9", 55.160, 18.610], ["M9", 55.160, 22.610], ["M9", 59.160, 10.610], ["M9", 59.160, 14.610], ["M9", 59.160, 18.610], ["M9", 59.160, 22.610], ["M9", 63.160, 10.610], ["M9", 63.160, 14.610], ["M9", 63.160, 18.610], ["M9", 63.160, 22.610], ["M9", 51.160, 60.610], ["M9", 51.160, 64.610], ["M9", 51.160, 68.610], ["M9", 51.160, 72.610], ["M9", 55.160, 60.610], ["M9", 55.160, 64.610], ["M9", 55.160, 68.610], ["M9", 55.160, 72.610], ["M9", 59.160, 60.610], ["M9", 59.160, 64.610], ["M9", 59.160, 68.610], ["M9", 59.160, 72.610], ["M9", 63.160, 60.610], ["M9", 63.160, 64.610], ["M9", 63.160, 68.610], ["M9", 63.160, 72.610], ["M9", 51.160, 110.610], ["M9", 51.160, 114.610], ["M9", 51.160, 118.610], ["M9", 51.160, 122.610], ["M9", 55.160, 110.610], ["M9", 55.160, 114.610], ["M9", 55.160, 118.610], ["M9", 55.160, 122.610], ["M9", 59.160, 110.610], ["M9", 59.160, 114.610], ["M9", 59.160, 118.610], ["M9", 59.160, 122.610], ["M9", 63.160, 110.610], ["M9", 63.160, 114.610], ["M9", 63.160, 118.610], ["M9", 63.160, 122.610], ["M9", 103.160, 10.610], ["M9", 103.160, 14.610], ["M9", 103.160, 18.610], ["M9", 103.160, 22.610], ["M9", 107.160, 10.610], ["M9", 107.160, 14.610], ["M9", 107.160, 18.610], ["M9", 107.160, 22.610], ["M9", 111.160, 10.610], ["M9", 111.160, 14.610], ["M9", 111.160, 18.610], ["M9", 111.160, 22.610], ["M9", 99.160, 10.610], ["M9", 99.160, 14.610], ["M9", 99.160, 18.610], ["M9", 99.160, 22.610], ["M9", 103.160, 60.610], ["M9", 103.160, 64.610], ["M9", 103.160, 68.610], ["M9", 103.160, 72.610], ["M9", 107.160, 60.610], ["M9", 107.160, 64.610], ["M9", 107.160, 68.610], ["M9", 107.160, 72.610], ["M9", 111.160, 60.610], ["M9", 111.160, 64.610], ["M9", 111.160, 68.610], ["M9", 111.160, 72.610], ["M9", 99.160, 60.610], ["M9", 99.160, 64.610], ["M9", 99.160, 68.610], ["M9", 99.160, 72.610], ["M9", 103.160, 110.610], ["M9", 103.160, 114.610], ["M9", 103.160, 118.610], ["M9", 103.160, 122.610], ["M9", 107.160, 110.610], ["M9", 107.160, 114.610], ["M9", 107.160, 118.610], ["M9", 107.160, 122.610], ["M9", 111.160, 110.610], ["M9", 111.160, 114.610], ["M9", 111.160, 118.610], ["M9", 111.160, 122.610], ["M9", 99.160, 110.610], ["M9", 99.160, 114.610], ["M9", 99.160, 118.610], ["M9", 99.160, 122.610], ["M9", 151.160, 10.610], ["M9", 151.160, 14.610], ["M9", 151.160, 18.610], ["M9", 151.160, 22.610], ["M9", 155.160, 10.610], ["M9", 155.160, 14.610], ["M9", 155.160, 18.610], ["M9", 155.160, 22.610], ["M9", 159.160, 10.610], ["M9", 159.160, 14.610], ["M9", 159.160, 18.610], ["M9", 159.160, 22.610], ["M9", 163.160, 10.610], ["M9", 163.160, 14.610], ["M9", 163.160, 18.610], ["M9", 163.160, 22.610], ["M9", 151.160, 60.610], ["M9", 151.160, 64.610], ["M9", 151.160, 68.610], ["M9", 151.160, 72.610], ["M9", 155.160, 60.610], ["M9", 155.160, 64.610], ["M9", 155.160, 68.610], ["M9", 155.160, 72.610], ["M9", 159.160, 60.610], ["M9", 159.160, 64.610], ["M9", 159.160, 68.610], ["M9", 159.160, 72.610], ["M9", 163.160, 60.610], ["M9", 163.160, 64.610], ["M9", 163.160, 68.610], ["M9", 163.160, 72.610], ["M9", 151.160, 110.610], ["M9", 151.160, 114.610], ["M9", 151.160, 118.610], ["M9", 151.160, 122.610], ["M9", 155.160, 110.610], ["M9", 155.160, 114.610], ["M9", 155.160, 118.610], ["M9", 155.160, 122.610], ["M9", 159.160, 110.610], ["M9", 159.160, 114.610], ["M9", 159.160, 118.610], ["M9", 159.160, 122.610], ["M9", 163.160, 110.610], ["M9", 163.160, 114.610], ["M9", 163.160, 118.610], ["M9", 163.160, 122.610], ["M9", 199.160, 10.610], ["M9", 199.160, 14.610], ["M9", 199.160, 18.610], ["M9", 199.160, 22.610], ["M9", 203.160, 10.610], ["M9", 203.160, 14.610], ["M9", 203.160, 18.610], ["M9", 203.160, 22.610], ["M9", 207.160, 10.610], ["M9", 207.160, 14.610], ["M9", 207.160, 18.610], ["M9", 207.160, 22.610], ["M9", 211.160, 10.610], ["M9", 211.160, 14.610], ["M9", 211.160, 18.610], ["M9", 211.160, 22.610], ["M9", 199.160, 60.610], ["M9", 199.160, 64.610], ["M9", 199.160, 68.610], ["M9", 199.160, 72.610], ["M9", 203.160, 60.610], ["M9", 203.160, 64.610], ["M9", 203.160, 68.610], ["M9", 203.160, 72.610], ["M9", 207.160, 60.610], ["M9", 207.160, 64.610], ["M9", 207.160, 68.610], ["M9", 207.160, 72.610], ["M9", 211.160, 60.610], ["M9", 211.160, 64.610], ["M9", 211.160, 68.610], ["M9", 211.160, 72.610], ["M9", 199.160, 110.610], ["M9", 199.160, 114.610], ["M9", 199.160, 118.610], ["M9", 199.160, 122.610], ["M9", 203.160, 110.610], ["M9", 203.160, 114.610], ["M9", 203.160, 118.610], ["M9", 203.160, 122.610], ["M9", 207.160, 110.610], ["M9", 207.160, 114.610], ["M9", 207.160, 118.610], ["M9", 207.160, 122.610], ["M9", 211.160, 110.610], ["M9", 211.160, 114.610], ["M9", 211.160, 118.610], ["M9", 211.160, 122.610]]
sources.VSS = [["M9", 25.160, 35.610], ["M9", 25.160, 39.610], ["M9", 25.160, 43.610], ["M9", 25.160, 47.610], ["M9", 29.160, 35.610], ["M9", 29.160, 39.610], ["M9", 29.160, 43.610], ["M9", 29.160, 47.610], ["M9", 33.160, 35.610], ["M9", 33.160, 39.610], ["M9", 33.160, 43.610], ["M9", 33.160, 47.610], ["M9", 37.160, 35.610], ["M9", 37.160, 39.610], ["M9", 37.160, 43.610], ["M9", 37.160, 47.610], ["M9", 25.160, 85.610], ["M9", 25.160, 89.610], ["M9", 25.160, 93.610], ["M9", 25.160, 97.610], ["M9", 29.160, 85.610], ["M9", 29.160, 89.610], ["M9", 29.160, 93.610], ["M9", 29.160, 97.610], ["M9", 33.160, 85.610], ["M9", 33.160, 89.610], ["M9", 33.160, 93.610], ["M9", 33.160, 97.610], ["M9", 37.160, 85.610], ["M9", 37.160, 89.610], ["M9", 37.160, 93.610], ["M9", 37.160, 97.610], ["M9", 25.160, 135.610], ["M9", 25.160, 139.610], ["M9", 25.160, 143.610], ["M9", 25.160, 147.610], ["M9", 29.160, 135.610], ["M9", 29.160, 139.610], ["M9", 29.160, 143.610], ["M9", 29.160, 147.610], ["M9", 33.160, 135.610], ["M9", 33.160, 139.610], ["M9", 33.160, 143.610], ["M9", 33.160, 147.610], ["M9", 37.160, 135.610], ["M9", 37.160, 139.610], ["M9", 37.160, 143.610], ["M9", 37.160, 147.610], ["M9", 77.160, 35.610], ["M9", 77.160, 39.610], ["M9", 77.160, 43.610], ["M9", 77.160, 47.610], ["M9", 81.160, 35.610], ["M9", 81.160, 39.610], ["M9", 81.160, 43.610], ["M9", 81.160, 47.610], ["M9", 85.160, 35.610], ["M9", 85.160, 39.610], ["M9", 85.160, 43.610], ["M9", 85.160, 47.610], ["M9", 89.160, 35.610], ["M9", 89.160, 39.610], ["M9", 89.160, 43.610], ["M9", 89.160, 47.610], ["M9", 77.160, 85.610], ["M9", 77.160, 89.610], ["M9", 77.160, 93.610], ["M9", 77.160, 97.610], ["M9", 81.160, 85.610], ["M9", 81.160, 89.610], ["M9", 81.160, 93.610], ["M9", 81.160, 97.610], ["M9", 85.160, 85.610], ["M9", 85.160, 89.610], ["M9", 85.160, 93.610], ["M9", 85.160, 97.610], ["M9", 89.160, 85.610], ["M9", 89.160, 89.610], ["M9", 89.160, 93.610], ["M9", 89.160, 97.610], ["M9", 77.160, 135.610], ["M9", 77.160, 139.610], ["M9", 77.160, 143.610], ["M9", 77.160, 147.610], ["M9", 81.160, 135.610], ["M9", 81.160, 139.610], ["M9", 81.160, 143.610], ["M9", 81.160, 147.610], ["M9", 85.160, 135.610], ["M9", 85.160, 139.610], ["M9", 85.160, 143.610], ["M9", 85.160, 147.610], ["M9", 89.160, 135.610], ["M9", 89.160, 139.610], ["M9", 89.160, 143.610], ["M9", 89.160, 147.610], ["M9", 125.160, 35.610], ["M9", 125.160, 39.610], ["M9", 125.160, 43.610], ["M9", 125.160, 47.610], ["M9", 129.160, 35.610], ["M9", 129.160, 39.610], ["M9", 129.160, 43.610], ["M9", 129.160, 47.610], ["M9", 133.160, 35.610], ["M9", 133.160, 39.610], ["M9", 133.160, 43.610], ["M9", 133.160, 47.610], ["M9", 137.160, 35.610], ["M9", 137.160, 39.610], ["M9", 137.160, 43.610], ["M9", 137.160, 47.610], ["M9", 125.160, 85.610], ["M9", 125.160, 89.610], ["M9", 125.160, 93.610], ["M9", 125.160, 97.610], ["M9", 129.160, 85.610], ["M9", 129.160, 89.610], ["M9", 129.160, 93.610], ["M9", 129.160, 97.610], ["M9", 133.160, 85.610], ["M9", 133.160, 89.610], ["M9", 133.160, 93.610], ["M9", 133.160, 97.610], ["M9", 137.160, 85.610], ["M9", 137.160, 89.610], ["M9", 137.160, 93.610], ["M9", 137.160, 97.610], ["M9", 125.160, 135.610], ["M9", 125.160, 139.610], ["M9", 125.160, 143.610], ["M9", 125.160, 147.610], ["M9", 129.160, 135.610], ["M9", 129.160, 139.610], ["M9", 129.160, 143.610], ["M9", 129.160, 147.610], ["M9", 133.160, 135.610], ["M9", 133.160, 139.610], ["M9", 133.160, 143.610], ["M9", 133.160, 147.610], ["M9", 137.160, 135.610], ["M9", 137.160, 139.610], ["M9", 137.160, 143.610], ["M9", 137.160, 147.610], ["M9", 177.160, 35.610], ["M9", 177.160, 39.610], ["M9", 177.160, 43.610], ["M9", 177.160, 47.610], ["M9", 181.160, 35.610], ["M9", 181.160, 39.610], ["M9", 181.160, 43.610], ["M9", 181.160, 47.610], ["M9", 185.160, 35.610], ["M9", 185.160, 39.610], ["M9", 185.160, 43.610], ["M9", 185.160, 47.610], ["M9", 189.160, 35.610], ["M9", 189.160, 39.610], ["M9", 189.160, 43.610], ["M9", 189.160, 47.610], ["M9", 177.160, 85.610], ["M9", 177.160, 89.610], ["M9", 177.160, 93.610], ["M9", 177.160, 97.610], ["M9", 181.160, 85.610], ["M9", 181.160, 89.610], ["M9", 181.160, 93.610], ["M9", 181.160, 97.610], ["M9", 185.160, 85.610], ["M9", 185.160, 89.610], ["M9", 185.160, 93.610], ["M9", 185.160, 97.610], ["M9", 189.160, 85.610], ["M9", 189.160, 89.610], ["M9", 189.160, 93.610], ["M9", 189.160, 97.610], ["M9", 177.160, 135.610], ["M9", 177.160, 139.610], ["M9", 177.160, 143.610], ["M9", 177.160, 147.610], ["M9", 181.160, 135.610], ["M9", 181.160, 139.610], ["M9", 181.160, 143.610], ["M9", 181.160, 147.610], ["M9", 185.160, 135.610], ["M9", 185.160, 139.610], ["M9", 185.160, 143.610], ["M9", 185.160, 147.610], ["M9", 189.160, 135.610], ["M9", 189.160, 139.610], ["M9", 189.160, 143.610], ["M9", 189.160, 147.610], ["M9", 225.160, 35.610], ["M9", 225.160, 39.610], ["M9", 225.160, 43.610], ["M9", 225.160, 47.610], ["M9", 229.160, 35.610], ["M9", 229.160, 39.610], ["M9", 229.160, 43.610], ["M9", 229.160, 47.610], ["M9", 233.160, 35.610], ["M9", 233.160, 39.610], ["M9", 233.160, 43.610], ["M9", 233.160, 47.610], ["M9", 225.160, 85.610], ["M9", 225.160, 89.610], ["M9", 225.160, 93.610], ["M9", 225.160, 97.610], ["M9", 229.160, 85.610], ["M9", 229.160, 89.610], ["M9", 229.160, 93.610], ["M9", 229.160, 97.610], ["M9", 233.160, 85.610], ["M9", 233.160, 89.610], ["M9", 233.160, 93.610], ["M9", 233.160, 97.610], ["M9", 225.160, 135.610], ["M9", 225.160, 139.610], ["M9", 225.160, 143.610], ["M9", 225.160, 147.610], ["M9", 229.160, 135.610], ["M9", 229.160, 139.610], ["M9", 229.160, 143.610], ["M9", 229.160, 147.610], ["M9", 233.160, 135.610], ["M9", 233.160, 139.610], ["M9", 233.160, 143.610], ["M9", 233.160, 147.610]]
