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

[[crossing]]
scheme = "other"
from = ["core_rst_n", "dp_rst_n"]
modes = ["shift"]
reason = "in scan shift the synchronizers' first stages take scan data, and the reset pins are held inactive by the tester"
