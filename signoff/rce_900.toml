# Sign-off configuration of the 900 MHz grade of the block rce: the grade's
# limits, built on the updated kit, in release 1.0's place in the chip
include = [
  "signoff/rce_900.limits.toml", "signoff/rce_shared.toml", "signoff/rce_power.toml",
  "signoff/rce_kit_update.toml"
]
name = "rce_900"
# design.json with the grade's core clock and constraints (make GRADE=900 design)
design = "build/flow_900/design.json"

[files]
synth = "build/flow_900/synth/rce.v"
# the grade's database: its flow's routed layout after the clock-sink ECO
# (make clock-eco GRADE=900)
def = "build/flow_900/clock_eco/final/rce.def"
gds = "build/flow_900/clock_eco/final/rce.gds"

# The chip takes the grade where it takes release 1.0's database
[frozen]
start = "build/flow/final/rce.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.0's database in the same place of the chip, so its ports, pin shapes, pin order and outline are release 1.0's"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_900.sdc"]
