# ----------------------------------------------------------------------------
# fme.toml
# Sign-off configuration of the fme block
# ----------------------------------------------------------------------------

include = ["signoff/fme.limits.toml", "signoff/fme_shared.toml"]
design  = "design.json"

# The build folder can be moved with -D build=FOLDER, so that a copy of a
# layout is judged without its rebuild.
[vars]
build = "build/fme"

# The core clock's period in the functional mode: 6.25 ns, the 160 MHz grade
# of release 4.0. The same layout's 140 MHz figures come from a run with
# -D clk_period=7.142.
clk_period = "6.25"

# The power and drop checks run at another corner with -D power_corner=CORNER,
# and in another mode on another testbench run with -D power_mode=MODE and
# -D power_workload=PLUSARGS.
power_corner   = "typ_1p20V_25C"
power_mode     = "func"
power_workload = "test=workload"

[files]
synth = "$build/synth/fme_synth.v"
def   = "$build/final/fme_final.def"
gds   = "$build/final/fme_final.gds"

# The specification's data transition limit of release 3.0, which every
# mode's constraints set
[timing]
max_slew_ns = 1.0

# Power and static drop
[power]
corner   = "$power_corner"
mode     = "$power_mode"
workload = "$power_workload"

# The design takes twelve runs at most, so the second core reset run and the
# second mixed run stand here. The random-start runs repeat the four reset cases with registers,
# memories and bench variables drawn from the simulator's seed, where the
# design's runs start from zeros.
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

# Release 1.2's pins and outline, written by scripts/pin_outline.py from its
# final DEF (commit 6e2d1c2), against the table of this layout
[[rebuilt]]
committed = "signoff/release12_pins.csv"
built     = "$build/final/fme_pins.csv"

# One pin of the committed table moved by a track
[[fault]]
name  = "pin_moved"
patch = "tests/faults/pin_moved.patch"
fails = "rebuilt"

# The seed source's base flag taken from every candidate, so that a
# quarter-pel winner clears it
[[fault]]
name  = "dr12_bs_lost"
patch = "tests/faults/dr12_bs_lost.patch"
fails = "bench"

# The result header takes tid from the command slot that is not the current
# one
[[fault]]
name  = "tid_other_slot"
patch = "tests/faults/tid_other_slot.patch"
fails = "bench"

# The engine's read-to-cost check with its limit one cycle below the stated
# worst case (36 cycles with two lanes), so that the workload run fails
[[fault]]
name  = "read_to_cost_one_below"
patch = "tests/faults/read_to_cost_one_below.patch"
fails = "bench"

# Targets of release 4.0: power on the workload run at the typical corner
# with the core clock at 6.25 ns, and the workload's throughput
[[goal]]
figure = "power_mw"
max = 78.5

[[goal]]
figure = "bench_cycles_per_mb"
max = 490

# Window macro u_win_a0 read in every read of its set, also for a word that
# the row drops. No result changes, so the bench passes and the activity
# monitor's runs catch it.
[[fault]]
name    = "window_read_on"
patch   = "tests/faults/window_read_on.patch"
command = "make monitor"
says    = "A_MEN only for a stored beat or a kept word broken"

# Release 4.0's clock: the functional mode's core clock at 6.25 ns at most
[[goal]]
figure = "period_ns"
max = 6.25
