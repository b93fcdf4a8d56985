# Sign-off configuration of the kit-update ECO of the block rce: the same
# limits, the derived extraction rules at every corner, and what the ECO must
# leave as the release database has it
include = [
  "signoff/rce.limits.toml", "signoff/rce_shared.toml", "signoff/rce_power.toml",
  "signoff/rce_kit_update.toml"
]
name = "rce_eco"
design = "design.json"

[files]
synth = "build/flow/synth/rce.v"
def = "build/flow/eco/final/rce.def"
gds = "build/flow/eco/final/rce.gds"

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
