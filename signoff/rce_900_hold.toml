# Sign-off configuration of the 900 MHz grade with the grant hold: the grade's
# limits, its changed RTL and bench, in release 1.0's place in the chip
include = [
  "signoff/rce_900.limits.toml", "signoff/rce_shared.toml", "signoff/rce_power.toml",
  "signoff/rce_kit_update.toml"
]
name = "rce_900_hold"
# design.json of the patched copy of the RTL, model and bench (make hold-source)
design = "build/grant_hold/design.json"

[files]
synth = "build/flow_900_hold/synth/rce.v"
def = "build/flow_900_hold/final/rce.def"
gds = "build/flow_900_hold/final/rce.gds"

# The chip takes the grade with the hold where it takes release 1.0's database
[frozen]
start = "build/flow/final/rce.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade with the grant hold replaces release 1.0's database in the same place of the chip, so its ports, pin shapes, pin order and outline are release 1.0's"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_900.sdc"]
