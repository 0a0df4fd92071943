# ----------------------------------------------------------------------------
# fme_frozen12.toml
# Pins and outline of the layout against release 1.2
# ----------------------------------------------------------------------------

include = ["signoff/fme.limits.toml", "signoff/fme_shared.toml"]
design  = "design.json"

# The layout moves with -D build=, and release 1.2's build folder with
# -D start=. Release 1.2's commit builds its final DEF into build/seed.
[vars]
build = "build/fme"

# The core clock's period in the functional mode: 6.25 ns, the 160 MHz grade
# of release 4.0. The same layout's 140 MHz figures come from a run with
# -D clk_period=7.142.
clk_period = "6.25"
start = "build/seed"

[files]
synth = "$build/synth/fme_synth.v"
def   = "$build/final/fme_final.def"
gds   = "$build/final/fme_final.gds"

# Run once on the new base, with --only frozen. Later sign-offs hold the pins
# through the committed table that fme.toml names under [[rebuilt]].
[frozen]
start  = "$start/final/fme_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the new base is laid out again from synthesis, but the chip's floorplan and the top's views keep release 1.2's ports, pins, pin order and outline"
