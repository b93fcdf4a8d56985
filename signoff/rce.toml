# Sign-off configuration of the flat block rce, release 1.0's database
include = ["signoff/rce.limits.toml", "signoff/rce_shared.toml", "signoff/rce_power.toml"]
design = "design.json"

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
