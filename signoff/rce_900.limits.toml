# Receive reliability engine, 900 MHz speed grade: the targets of the block
# specification with the core clock at 900 MHz, on the same outline.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["dp_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# Header link, west edge
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Grant and acknowledgment links, north edge
[[timing.port]]
name = ["gnt_*", "ack_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Receive payload pass-through, west to east
[[timing.port]]
name = ["pt_in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["pt_out_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# Other ports in functional mode, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained workload, uniform sender mix
[[goal]]
figure = "bench_headers_per_kcycle"
min = 990

[[goal]]
figure = "bench_grants_per_kcycle"
min = 990

# Outline at RTL freeze: 1.5:1, long side west to east, from 53% starting
# utilization of the synthesized cells and the sixteen macros (237.33 x 158.22 um)
[[goal]]
figure = "die_area_um2"
max = 37600
