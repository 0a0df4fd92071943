# ----------------------------------------------------------------------------
# fme_eco1.toml
# Sign-off configuration of ECO 1 on release 1.1
# ----------------------------------------------------------------------------

include = ["signoff/fme.limits.toml", "signoff/fme_shared.toml"]
design  = "$source/design.json"

# The layout, the patched sources and the start database can be moved with
# -D build=, -D source= and -D start=.
[vars]
build  = "build/seed"
source = "build/seed/src"
start  = "build/fme"

power_corner   = "typ_1p20V_25C"
power_mode     = "func"
power_workload = "test=workload"

# The synthesized netlist is that of the patched RTL, which the ECO's cones
# were copied from.
[files]
synth = "$build/synth/fme_synth.v"
def   = "$build/final/fme_final.def"
gds   = "$build/final/fme_final.gds"

[power]
corner   = "$power_corner"
mode     = "$power_mode"
workload = "$power_workload"

# The patched bench has the seed source run in place of the second core
# reset run, which moves here. The random-start runs are those of the block.
[[extra_bench]]
top      = "fme_tb"
files    = ["$source/tb/fme_tb.sv"]
plusargs = [
  "+test=reset_core +seed=2",
  "+test=reset_core +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
  "+test=reset_fabric +seed=5 +verilator+rand+reset+2 +verilator+seed+12",
  "+test=reset_both +seed=4 +verilator+rand+reset+2 +verilator+seed+13",
  "+test=fab_release +seed=6 +verilator+rand+reset+2 +verilator+seed+14",
]

# Everything of release 1.1 that the ECO does not replace
[frozen]
start  = "$start/final/fme_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 changes only the input cones of the seed source bits and adds their registers"
except = [
  # Removed: the AND gates that fed res_data[60:59] from the constant
  # entry bits, replaced by the copied cones
  "_073542_",
  "_073543_",
  # Added flops: the seed source carried with each candidate to the compare
  # stage, on the trees of the stage gates
  "u_engine.u_cost.vector_base$_DFF_P_",
  "u_engine.u_cost.vector_quarter$_DFF_P_",
  "u_engine.u_cost.difference_base$_DFF_P_",
  "u_engine.u_cost.difference_quarter$_DFF_P_",
  "u_engine.u_cost.rate_base$_DFF_P_",
  "u_engine.u_cost.rate_quarter$_DFF_P_",
  "u_engine.u_cost.event_base$_DFF_P_",
  "u_engine.u_cost.event_quarter$_DFF_P_",
  # Added flops: each partition's seed source, on its best gate's tree
  "u_engine.u_cost.g_best[0].stored_bs$_DFFE_PP_",
  "u_engine.u_cost.g_best[0].stored_qp$_DFF_P_",
  "u_engine.u_cost.g_best[1].stored_bs$_DFFE_PP_",
  "u_engine.u_cost.g_best[1].stored_qp$_DFF_P_",
  "u_engine.u_cost.g_best[2].stored_bs$_DFFE_PP_",
  "u_engine.u_cost.g_best[2].stored_qp$_DFF_P_",
  "u_engine.u_cost.g_best[3].stored_bs$_DFFE_PP_",
  "u_engine.u_cost.g_best[3].stored_qp$_DFF_P_",
  "u_engine.u_cost.g_best[4].stored_bs$_DFFE_PP_",
  "u_engine.u_cost.g_best[4].stored_qp$_DFF_P_",
  # New leaf buffers: the leaves near the new flops already drive the
  # fanout limit of eight, so the new flops hang on new leaves at the
  # leaves' depth
  "eco1_clkbuf_*",
]

# ECO targets, derived in the specification's ECO section: the synthesized
# patch (71 cells), a tie cell for each new flop's reset pin (18), a leaf
# buffer for each clock gate of new flops (9), and a repair allowance of 48
# buffers
[[goal]]
figure = "cells_added"
max = 146

# At most one cell drives each changed register's old constant input
[[goal]]
figure = "cells_removed"
max = 4

# Every cell of release 1.1 that the ECO does not replace keeps its place
[[goal]]
figure = "cells_moved"
max = 0

# Sizes are recorded; the repairs may size a cell on a touched path
[[goal]]
figure = "cells_resized"

# Every rerouted net has a pin on an added or removed cell: 407 such pins
[[goal]]
figure = "nets_rerouted"
max = 407
