# ============================================================================
# settings_compact.tcl
# Settings of the compact 4:3 layout, over settings.tcl
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The slot of the 1080p40 chip: 4,580 sites by 433 rows inside the margins
# of the 3:2 layout, 55% of the synthesized area with the macros.
set die_width       2222.40
set die_height      1666.98
set target_util     55.0
set outline_ratio   [expr {4.0 / 3.0}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Global placement starts at 57.7% of the rows here (48.4% in the 3:2
# layout). At the 3:2 layout's 0.60 the placer spread cells into the window
# channel, the north strip and the die's west margin, 206 gcells overflowed,
# and repair behind the clock tree moved channel cells 185 um across row B.
# At 0.72 the window channel's middle under the west macros still started
# at 65.8% (59.1% in the 3:2 layout). At 0.80 it starts at 57.4%, and cells
# stay beside their loads in the band.
set place_density   0.80

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------

# With no margin the ECO stage stopped at -0.030 ns on its own extraction,
# and sign-off read one endpoint from the scheduler's select into a lane's
# residual 0.006 ns short at the slow corner. The margin is that of the
# speed grade's trials, which gained +0.042 ns.
set eco_setup_margin 0.05

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The control areas follow this layout's own placement.
set spare_control_boxes {}
