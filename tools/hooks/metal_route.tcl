# ============================================================================
# metal_route.tcl
# Layout tool router options of a metal-only change
# ============================================================================

# A metal-only change adds no diode, so the router bridges antennas on a
# higher metal. The change's few nets need no timing weights.
lappend route_options -bridge_antennas -no_timing
