# ============================================================================
# setup.tcl
# Layout tool setup repair in small timed steps
# ============================================================================

# The tool's default setup repair ends by sizing every cell together, on
# paths that met as well. At 6.25 ns that added about 0.5 mW of remapped
# and rebuffered logic that toggles while scan shifts, so only the steps
# that change a few cells at a time, each timed, are taken.
repair_timing -setup {*}$setup_options -few_cells
