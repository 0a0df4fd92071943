# ----------------------------------------------------------------------------
# fme_eco2.toml
# Sign-off configuration of ECO 2 (release 2.1) on release 2.0
# ----------------------------------------------------------------------------

include = ["signoff/fme.limits.toml", "signoff/fme_shared.toml"]
design  = "$source/design.json"

# The layout, the patched sources and the release's build folder can be
# moved with -D build=, -D source= and -D start=.
[vars]
build  = "build/eco2"
source = "build/eco2/src"
start  = "build/fme"

power_corner   = "typ_1p20V_25C"
power_mode     = "func"
power_workload = "test=workload"

# The synthesized netlist is that of the patched RTL, which the change's
# cones are taken from.
[files]
synth = "$build/synth/fme_synth.v"
def   = "$build/final/fme_final.def"
gds   = "$build/final/fme_final.gds"

[power]
corner   = "$power_corner"
mode     = "$power_mode"
workload = "$power_workload"

[[extra_bench]]
top      = "fme_tb"
files    = ["$source/tb/fme_tb.sv"]
plusargs = [
  "+test=mixed +seed=2",
  "+test=reset_core +seed=2",
  "+test=reset_core +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
  "+test=reset_fabric +seed=5 +verilator+rand+reset+2 +verilator+seed+12",
  "+test=reset_both +seed=4 +verilator+rand+reset+2 +verilator+seed+13",
  "+test=fab_release +seed=6 +verilator+rand+reset+2 +verilator+seed+14",
]

# Release 1.2's pins and outline, as in the block's configuration
[[rebuilt]]
committed = "signoff/release12_pins.csv"
built     = "$build/final/fme_pins.csv"

# Release 2.0's final DEF, built from the unchanged sources in the same
# checkout: the change uses its spare cells and metal only
[frozen]
start  = "$start/final/fme_final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "ECO 2 is a metal-only change on release 2.0's spare cells, routed on Metal1 to Metal4"

# ECO targets of the specification's ECO 2 section: no cell added, removed,
# moved or resized, and no more nets routed again than the change's own
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 78

# One pin of the committed table moved by a track
[[fault]]
name  = "pin_moved"
patch = "tests/faults/pin_moved.patch"
fails = "rebuilt"

# The result header takes tid from the slot that is not the current one
[[fault]]
name  = "eco2_tid_other_slot"
patch = "tests/faults/eco2_tid_other_slot.patch"
build = "make eco2-src"
fails = "bench"

# The seed source's base flag taken from every candidate, so that a
# quarter-pel winner clears it
[[fault]]
name  = "dr12_bs_lost"
patch = "tests/faults/dr12_bs_lost.patch"
build = "make eco2-src"
fails = "bench"
