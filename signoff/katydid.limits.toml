# Katydid-TDC sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size, corrected from the first synthesis at the smallest ordering depth
# (44,857 cells against an estimate of about 32,000); the ceiling is twice that
cells = 90000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# 2% per rail at 1.25 times the heavier of the burst and BIST loads,
# so 1.6% at that load itself
[limits]
ir_drop_pct = 1.6

# Signals stay on Metal1 to Metal5 inside the core. No top_layer is set here, because
# every signal port of the padded chip ends on its bond pad in TopMetal2, which the
# routing check counts as a signal above that layer; the core's signal layers are
# held by the project's own check on the routed layout.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# core clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.25]

# readout clock, core/2
[[timing.clock]]
name = "clk_div2"
modes = ["func", "bist"]
optional = true
period_ns = 16.6334
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ro_clk"
modes = ["func", "bist"]
period_ns = 16.6334
uncertainty_ns = [0.05, 0.25]

# ring and TAP clocks
[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
optional = true
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# readout data and valid within 1.2 ns of the forwarded clock edge
[[timing.port]]
name = "ro_data*"
modes = ["func", "bist"]
output_ns = [1.2, -1.2]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "ro_valid"
modes = ["func", "bist"]
output_ns = [1.2, -1.2]
against = "pin"
load_ff = 10000

# ring pins, 45% of the ring period outside
[[timing.port]]
name = "ring_in"
modes = ["func", "bist"]
input_pct = [0, 45]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_out"
modes = ["func", "bist"]
output_pct = [0, 45]
load_ff = 10000

# TAP pins, 45% of the TCK period outside
[[timing.port]]
name = "tms"
input_pct = [0, 45]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdi"
input_pct = [0, 45]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdo"
output_pct = [0, 45]
load_ff = 10000

# scan I/O in shift, 45% of the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 10000

# outline at 52% utilization from the frozen RTL: die 2,726.32 x 2,728.72 um
[[goal]]
figure = "die_area_um2"
max = 7440000

# sustained throughput, from the workload run of the testbench
[[goal]]
figure = "bench_slice_edges_per_100_cycles"
min = 100

[[goal]]
figure = "bench_records_per_600_cycles"
min = 100
