# Corners after the late kit update, each extracted with the derived rules:
# every routing layer's capacitance 8 % above the kit's (make kit-update)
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
