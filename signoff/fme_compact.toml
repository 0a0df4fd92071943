# ----------------------------------------------------------------------------
# fme_compact.toml
# Sign-off configuration of the compact 4:3 layout of fme
# ----------------------------------------------------------------------------

include = ["signoff/fme.limits.toml", "signoff/fme_shared.toml"]
design  = "design.json"

# The layout of the 1080p40 chip's slot: the same synthesized netlist as the
# 3:2 layout, on a die of 2,222.40 x 1,666.98 um
[vars]
build = "build/fme_compact"

# The core clock at 6.25 ns, and at 7.142 ns for the 140 MHz figures with
# -D clk_period=7.142
clk_period = "6.25"

# Power and drop at another corner, mode or testbench run, as for the 3:2
# layout
power_corner   = "typ_1p20V_25C"
power_mode     = "func"
power_workload = "test=workload"

# One synthesis feeds both layouts.
[files]
synth = "build/fme/synth/fme_synth.v"
def   = "$build/final/fme_final.def"
gds   = "$build/final/fme_final.gds"

[timing]
max_slew_ns = 1.0

[power]
corner   = "$power_corner"
mode     = "$power_mode"
workload = "$power_workload"

# The 3:2 layout's extra bench runs, so that both layouts' function checks
# read the same runs
[[extra_bench]]
top      = "fme_tb"
files    = ["tb/fme_tb.sv"]
plusargs = [
  "+test=reset_core +seed=2",
  "+test=mixed +seed=2",
  "+test=reset_core +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
  "+test=reset_fabric +seed=5 +verilator+rand+reset+2 +verilator+seed+12",
  "+test=reset_both +seed=4 +verilator+rand+reset+2 +verilator+seed+13",
  "+test=fab_release +seed=6 +verilator+rand+reset+2 +verilator+seed+14",
]

# Targets of the slot: its die area, release 4.0's clock, power and
# throughput
[[goal]]
figure = "die_area_um2"
max = 3705000

[[goal]]
figure = "period_ns"
max = 6.25

[[goal]]
figure = "power_mw"
max = 78.5

[[goal]]
figure = "bench_cycles_per_mb"
max = 490

# The compact layout's pins and outline, written by scripts/pin_outline.py
# from the final DEF of its first layout that passed the sign-off's slack and
# electrical checks (run compact_a6), and checked against release 1.2's rows
# by scripts/check_pin_table.py
[[rebuilt]]
committed = "signoff/fme_compact_pins.csv"
built     = "$build/final/fme_pins.csv"

# One pin of the committed table moved by a track
[[fault]]
name  = "compact_pin_moved"
patch = "tests/faults/compact_pin_moved.patch"
fails = "rebuilt"
