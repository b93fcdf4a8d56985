# Sign-off configuration of the flat block rce
include = "signoff/rce.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/rce.v"
def = "build/flow/final/rce.def"
gds = "build/flow/final/rce.gds"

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

# Power, fed at the bumps: 16 um pads, each net's bumps 50 um apart, the other
# net's grid shifted by half a pitch. The points below are written by the flow's
# ir stage (flow/ir.tcl, make ir, build/flow/ir/sources.toml) and copied here.
[power]
mode = "func"
sources.VDD = [["M9", 11.160, 2.110], ["M9", 11.160, 6.110], ["M9", 11.160, 10.110], ["M9", 15.160, 2.110], ["M9", 15.160, 6.110], ["M9", 15.160, 10.110], ["M9", 19.160, 2.110], ["M9", 19.160, 6.110], ["M9", 19.160, 10.110], ["M9", 23.160, 2.110], ["M9", 23.160, 6.110], ["M9", 23.160, 10.110], ["M9", 11.160, 48.110], ["M9", 11.160, 52.110], ["M9", 11.160, 56.110], ["M9", 11.160, 60.110], ["M9", 15.160, 48.110], ["M9", 15.160, 52.110], ["M9", 15.160, 56.110], ["M9", 15.160, 60.110], ["M9", 19.160, 48.110], ["M9", 19.160, 52.110], ["M9", 19.160, 56.110], ["M9", 19.160, 60.110], ["M9", 23.160, 48.110], ["M9", 23.160, 52.110], ["M9", 23.160, 56.110], ["M9", 23.160, 60.110], ["M9", 11.160, 98.110], ["M9", 11.160, 102.110], ["M9", 11.160, 106.110], ["M9", 11.160, 110.110], ["M9", 15.160, 98.110], ["M9", 15.160, 102.110], ["M9", 15.160, 106.110], ["M9", 15.160, 110.110], ["M9", 19.160, 98.110], ["M9", 19.160, 102.110], ["M9", 19.160, 106.110], ["M9", 19.160, 110.110], ["M9", 23.160, 98.110], ["M9", 23.160, 102.110], ["M9", 23.160, 106.110], ["M9", 23.160, 110.110], ["M9", 11.160, 148.110], ["M9", 11.160, 152.110], ["M9", 11.160, 156.110], ["M9", 15.160, 148.110], ["M9", 15.160, 152.110], ["M9", 15.160, 156.110], ["M9", 19.160, 148.110], ["M9", 19.160, 152.110], ["M9", 19.160, 156.110], ["M9", 23.160, 148.110], ["M9", 23.160, 152.110], ["M9", 23.160, 156.110], ["M9", 63.160, 2.110], ["M9", 63.160, 6.110], ["M9", 63.160, 10.110], ["M9", 67.160, 2.110], ["M9", 67.160, 6.110], ["M9", 67.160, 10.110], ["M9", 71.160, 2.110], ["M9", 71.160, 6.110], ["M9", 71.160, 10.110], ["M9", 75.160, 2.110], ["M9", 75.160, 6.110], ["M9", 75.160, 10.110], ["M9", 63.160, 48.110], ["M9", 63.160, 52.110], ["M9", 63.160, 56.110], ["M9", 63.160, 60.110], ["M9", 67.160, 48.110], ["M9", 67.160, 52.110], ["M9", 67.160, 56.110], ["M9", 67.160, 60.110], ["M9", 71.160, 48.110], ["M9", 71.160, 52.110], ["M9", 71.160, 56.110], ["M9", 71.160, 60.110], ["M9", 75.160, 48.110], ["M9", 75.160, 52.110], ["M9", 75.160, 56.110], ["M9", 75.160, 60.110], ["M9", 63.160, 98.110], ["M9", 63.160, 102.110], ["M9", 63.160, 106.110], ["M9", 63.160, 110.110], ["M9", 67.160, 98.110], ["M9", 67.160, 102.110], ["M9", 67.160, 106.110], ["M9", 67.160, 110.110], ["M9", 71.160, 98.110], ["M9", 71.160, 102.110], ["M9", 71.160, 106.110], ["M9", 71.160, 110.110], ["M9", 75.160, 98.110], ["M9", 75.160, 102.110], ["M9", 75.160, 106.110], ["M9", 75.160, 110.110], ["M9", 63.160, 148.110], ["M9", 63.160, 152.110], ["M9", 63.160, 156.110], ["M9", 67.160, 148.110], ["M9", 67.160, 152.110], ["M9", 67.160, 156.110], ["M9", 71.160, 148.110], ["M9", 71.160, 152.110], ["M9", 71.160, 156.110], ["M9", 75.160, 148.110], ["M9", 75.160, 152.110], ["M9", 75.160, 156.110], ["M9", 111.160, 2.110], ["M9", 111.160, 6.110], ["M9", 111.160, 10.110], ["M9", 115.160, 2.110], ["M9", 115.160, 6.110], ["M9", 115.160, 10.110], ["M9", 119.160, 2.110], ["M9", 119.160, 6.110], ["M9", 119.160, 10.110], ["M9", 123.160, 2.110], ["M9", 123.160, 6.110], ["M9", 123.160, 10.110], ["M9", 111.160, 48.110], ["M9", 111.160, 52.110], ["M9", 111.160, 56.110], ["M9", 111.160, 60.110], ["M9", 115.160, 48.110], ["M9", 115.160, 52.110], ["M9", 115.160, 56.110], ["M9", 115.160, 60.110], ["M9", 119.160, 48.110], ["M9", 119.160, 52.110], ["M9", 119.160, 56.110], ["M9", 119.160, 60.110], ["M9", 123.160, 48.110], ["M9", 123.160, 52.110], ["M9", 123.160, 56.110], ["M9", 123.160, 60.110], ["M9", 111.160, 98.110], ["M9", 111.160, 102.110], ["M9", 111.160, 106.110], ["M9", 111.160, 110.110], ["M9", 115.160, 98.110], ["M9", 115.160, 102.110], ["M9", 115.160, 106.110], ["M9", 115.160, 110.110], ["M9", 119.160, 98.110], ["M9", 119.160, 102.110], ["M9", 119.160, 106.110], ["M9", 119.160, 110.110], ["M9", 123.160, 98.110], ["M9", 123.160, 102.110], ["M9", 123.160, 106.110], ["M9", 123.160, 110.110], ["M9", 111.160, 148.110], ["M9", 111.160, 152.110], ["M9", 111.160, 156.110], ["M9", 115.160, 148.110], ["M9", 115.160, 152.110], ["M9", 115.160, 156.110], ["M9", 119.160, 148.110], ["M9", 119.160, 152.110], ["M9", 119.160, 156.110], ["M9", 123.160, 148.110], ["M9", 123.160, 152.110], ["M9", 123.160, 156.110], ["M9", 163.160, 2.110], ["M9", 163.160, 6.110], ["M9", 163.160, 10.110], ["M9", 167.160, 2.110], ["M9", 167.160, 6.110], ["M9", 167.160, 10.110], ["M9", 171.160, 2.110], ["M9", 171.160, 6.110], ["M9", 171.160, 10.110], ["M9", 175.160, 2.110], ["M9", 175.160, 6.110], ["M9", 175.160, 10.110], ["M9", 163.160, 48.110], ["M9", 163.160, 52.110], ["M9", 163.160, 56.110], ["M9", 163.160, 60.110], ["M9", 167.160, 48.110], ["M9", 167.160, 52.110], ["M9", 167.160, 56.110], ["M9", 167.160, 60.110], ["M9", 171.160, 48.110], ["M9", 171.160, 52.110], ["M9", 171.160, 56.110], ["M9", 171.160, 60.110], ["M9", 175.160, 48.110], ["M9", 175.160, 52.110], ["M9", 175.160, 56.110], ["M9", 175.160, 60.110], ["M9", 163.160, 98.110], ["M9", 163.160, 102.110], ["M9", 163.160, 106.110], ["M9", 163.160, 110.110], ["M9", 167.160, 98.110], ["M9", 167.160, 102.110], ["M9", 167.160, 106.110], ["M9", 167.160, 110.110], ["M9", 171.160, 98.110], ["M9", 171.160, 102.110], ["M9", 171.160, 106.110], ["M9", 171.160, 110.110], ["M9", 175.160, 98.110], ["M9", 175.160, 102.110], ["M9", 175.160, 106.110], ["M9", 175.160, 110.110], ["M9", 163.160, 148.110], ["M9", 163.160, 152.110], ["M9", 163.160, 156.110], ["M9", 167.160, 148.110], ["M9", 167.160, 152.110], ["M9", 167.160, 156.110], ["M9", 171.160, 148.110], ["M9", 171.160, 152.110], ["M9", 171.160, 156.110], ["M9", 175.160, 148.110], ["M9", 175.160, 152.110], ["M9", 175.160, 156.110], ["M9", 211.160, 2.110], ["M9", 211.160, 6.110], ["M9", 211.160, 10.110], ["M9", 215.160, 2.110], ["M9", 215.160, 6.110], ["M9", 215.160, 10.110], ["M9", 219.160, 2.110], ["M9", 219.160, 6.110], ["M9", 219.160, 10.110], ["M9", 223.160, 2.110], ["M9", 223.160, 6.110], ["M9", 223.160, 10.110], ["M9", 211.160, 48.110], ["M9", 211.160, 52.110], ["M9", 211.160, 56.110], ["M9", 211.160, 60.110], ["M9", 215.160, 48.110], ["M9", 215.160, 52.110], ["M9", 215.160, 56.110], ["M9", 215.160, 60.110], ["M9", 219.160, 48.110], ["M9", 219.160, 52.110], ["M9", 219.160, 56.110], ["M9", 219.160, 60.110], ["M9", 223.160, 48.110], ["M9", 223.160, 52.110], ["M9", 223.160, 56.110], ["M9", 223.160, 60.110], ["M9", 211.160, 98.110], ["M9", 211.160, 102.110], ["M9", 211.160, 106.110], ["M9", 211.160, 110.110], ["M9", 215.160, 98.110], ["M9", 215.160, 102.110], ["M9", 215.160, 106.110], ["M9", 215.160, 110.110], ["M9", 219.160, 98.110], ["M9", 219.160, 102.110], ["M9", 219.160, 106.110], ["M9", 219.160, 110.110], ["M9", 223.160, 98.110], ["M9", 223.160, 102.110], ["M9", 223.160, 106.110], ["M9", 223.160, 110.110], ["M9", 211.160, 148.110], ["M9", 211.160, 152.110], ["M9", 211.160, 156.110], ["M9", 215.160, 148.110], ["M9", 215.160, 152.110], ["M9", 215.160, 156.110], ["M9", 219.160, 148.110], ["M9", 219.160, 152.110], ["M9", 219.160, 156.110], ["M9", 223.160, 148.110], ["M9", 223.160, 152.110], ["M9", 223.160, 156.110]]
sources.VSS = [["M9", 37.160, 23.110], ["M9", 37.160, 27.110], ["M9", 37.160, 31.110], ["M9", 37.160, 35.110], ["M9", 41.160, 23.110], ["M9", 41.160, 27.110], ["M9", 41.160, 31.110], ["M9", 41.160, 35.110], ["M9", 45.160, 23.110], ["M9", 45.160, 27.110], ["M9", 45.160, 31.110], ["M9", 45.160, 35.110], ["M9", 49.160, 23.110], ["M9", 49.160, 27.110], ["M9", 49.160, 31.110], ["M9", 49.160, 35.110], ["M9", 37.160, 73.110], ["M9", 37.160, 77.110], ["M9", 37.160, 81.110], ["M9", 37.160, 85.110], ["M9", 41.160, 73.110], ["M9", 41.160, 77.110], ["M9", 41.160, 81.110], ["M9", 41.160, 85.110], ["M9", 45.160, 73.110], ["M9", 45.160, 77.110], ["M9", 45.160, 81.110], ["M9", 45.160, 85.110], ["M9", 49.160, 73.110], ["M9", 49.160, 77.110], ["M9", 49.160, 81.110], ["M9", 49.160, 85.110], ["M9", 37.160, 123.110], ["M9", 37.160, 127.110], ["M9", 37.160, 131.110], ["M9", 37.160, 135.110], ["M9", 41.160, 123.110], ["M9", 41.160, 127.110], ["M9", 41.160, 131.110], ["M9", 41.160, 135.110], ["M9", 45.160, 123.110], ["M9", 45.160, 127.110], ["M9", 45.160, 131.110], ["M9", 45.160, 135.110], ["M9", 49.160, 123.110], ["M9", 49.160, 127.110], ["M9", 49.160, 131.110], ["M9", 49.160, 135.110], ["M9", 101.160, 23.110], ["M9", 101.160, 27.110], ["M9", 101.160, 31.110], ["M9", 101.160, 35.110], ["M9", 89.160, 23.110], ["M9", 89.160, 27.110], ["M9", 89.160, 31.110], ["M9", 89.160, 35.110], ["M9", 93.160, 23.110], ["M9", 93.160, 27.110], ["M9", 93.160, 31.110], ["M9", 93.160, 35.110], ["M9", 97.160, 23.110], ["M9", 97.160, 27.110], ["M9", 97.160, 31.110], ["M9", 97.160, 35.110], ["M9", 101.160, 73.110], ["M9", 101.160, 77.110], ["M9", 101.160, 81.110], ["M9", 101.160, 85.110], ["M9", 89.160, 73.110], ["M9", 89.160, 77.110], ["M9", 89.160, 81.110], ["M9", 89.160, 85.110], ["M9", 93.160, 73.110], ["M9", 93.160, 77.110], ["M9", 93.160, 81.110], ["M9", 93.160, 85.110], ["M9", 97.160, 73.110], ["M9", 97.160, 77.110], ["M9", 97.160, 81.110], ["M9", 97.160, 85.110], ["M9", 101.160, 123.110], ["M9", 101.160, 127.110], ["M9", 101.160, 131.110], ["M9", 101.160, 135.110], ["M9", 89.160, 123.110], ["M9", 89.160, 127.110], ["M9", 89.160, 131.110], ["M9", 89.160, 135.110], ["M9", 93.160, 123.110], ["M9", 93.160, 127.110], ["M9", 93.160, 131.110], ["M9", 93.160, 135.110], ["M9", 97.160, 123.110], ["M9", 97.160, 127.110], ["M9", 97.160, 131.110], ["M9", 97.160, 135.110], ["M9", 137.160, 23.110], ["M9", 137.160, 27.110], ["M9", 137.160, 31.110], ["M9", 137.160, 35.110], ["M9", 141.160, 23.110], ["M9", 141.160, 27.110], ["M9", 141.160, 31.110], ["M9", 141.160, 35.110], ["M9", 145.160, 23.110], ["M9", 145.160, 27.110], ["M9", 145.160, 31.110], ["M9", 145.160, 35.110], ["M9", 149.160, 23.110], ["M9", 149.160, 27.110], ["M9", 149.160, 31.110], ["M9", 149.160, 35.110], ["M9", 137.160, 73.110], ["M9", 137.160, 77.110], ["M9", 137.160, 81.110], ["M9", 137.160, 85.110], ["M9", 141.160, 73.110], ["M9", 141.160, 77.110], ["M9", 141.160, 81.110], ["M9", 141.160, 85.110], ["M9", 145.160, 73.110], ["M9", 145.160, 77.110], ["M9", 145.160, 81.110], ["M9", 145.160, 85.110], ["M9", 149.160, 73.110], ["M9", 149.160, 77.110], ["M9", 149.160, 81.110], ["M9", 149.160, 85.110], ["M9", 137.160, 123.110], ["M9", 137.160, 127.110], ["M9", 137.160, 131.110], ["M9", 137.160, 135.110], ["M9", 141.160, 123.110], ["M9", 141.160, 127.110], ["M9", 141.160, 131.110], ["M9", 141.160, 135.110], ["M9", 145.160, 123.110], ["M9", 145.160, 127.110], ["M9", 145.160, 131.110], ["M9", 145.160, 135.110], ["M9", 149.160, 123.110], ["M9", 149.160, 127.110], ["M9", 149.160, 131.110], ["M9", 149.160, 135.110], ["M9", 189.160, 23.110], ["M9", 189.160, 27.110], ["M9", 189.160, 31.110], ["M9", 189.160, 35.110], ["M9", 193.160, 23.110], ["M9", 193.160, 27.110], ["M9", 193.160, 31.110], ["M9", 193.160, 35.110], ["M9", 197.160, 23.110], ["M9", 197.160, 27.110], ["M9", 197.160, 31.110], ["M9", 197.160, 35.110], ["M9", 201.160, 23.110], ["M9", 201.160, 27.110], ["M9", 201.160, 31.110], ["M9", 201.160, 35.110], ["M9", 189.160, 73.110], ["M9", 189.160, 77.110], ["M9", 189.160, 81.110], ["M9", 189.160, 85.110], ["M9", 193.160, 73.110], ["M9", 193.160, 77.110], ["M9", 193.160, 81.110], ["M9", 193.160, 85.110], ["M9", 197.160, 73.110], ["M9", 197.160, 77.110], ["M9", 197.160, 81.110], ["M9", 197.160, 85.110], ["M9", 201.160, 73.110], ["M9", 201.160, 77.110], ["M9", 201.160, 81.110], ["M9", 201.160, 85.110], ["M9", 189.160, 123.110], ["M9", 189.160, 127.110], ["M9", 189.160, 131.110], ["M9", 189.160, 135.110], ["M9", 193.160, 123.110], ["M9", 193.160, 127.110], ["M9", 193.160, 131.110], ["M9", 193.160, 135.110], ["M9", 197.160, 123.110], ["M9", 197.160, 127.110], ["M9", 197.160, 131.110], ["M9", 197.160, 135.110], ["M9", 201.160, 123.110], ["M9", 201.160, 127.110], ["M9", 201.160, 131.110], ["M9", 201.160, 135.110]]
