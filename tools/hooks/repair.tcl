# ============================================================================
# repair.tcl
# Layout tool repair hook after electrical repair
# ============================================================================

# Ports under case analysis keep all their loads unless named here, and
# scan_en reaches every flop, so it gets its buffer tree now.
repair_design -case_ports
