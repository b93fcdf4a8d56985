# Sign-off configuration of the grant hold on the 900 MHz grade (release 1.2):
# the grade's limits, its changed RTL and bench, and a metal-only change on
# the grade's database as released at 1.1
include = [
  "signoff/rce_900.limits.toml", "signoff/rce_shared.toml", "signoff/rce_power.toml",
  "signoff/rce_kit_update.toml"
]
name = "rce_900_me1"
# design.json of the patched copy of the RTL, model and bench (make me1-source)
design = "build/grant_hold/design.json"

# The changed RTL synthesized at the grade's settings, and the database after
# the patch
[files]
synth = "build/flow_900/me1/synth/rce.v"
def = "build/flow_900/me1/final/rce.def"
gds = "build/flow_900/me1/final/rce.gds"

[frozen]
start = "build/flow_900/final/rce.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the grant hold is made in the metal layers alone with the grade's spare cells: ports, pin shapes and order, the outline, the clock tree, every cell in its place (the base layers) and the supply-only layers M8, M9, V7 and V8 stay as released at 1.1"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_900.sdc"]
