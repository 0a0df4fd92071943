# ----------------------------------------------------------------------------
# fme.limits.toml
# Sign-off limits of the fme block
# ----------------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

# Fabric clock, functional
[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Scan capture, at the tester's shift rate
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "fab_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Window load
[[timing.port]]
name = "win_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Original and residual load
[[timing.port]]
name = "org_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Result stream
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Command stream
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Feedthrough
[[timing.port]]
name = "ft_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ft_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

# Sustained throughput
[[goal]]
figure = "bench_cycles_per_mb"
max = 560

# Outline: 3:2 rectangle, 48% utilization of the frozen RTL's synthesized
# area (1,977,257 um2 with the seven macros) plus the core margins
[[goal]]
figure = "die_area_um2"
max = 4245000
