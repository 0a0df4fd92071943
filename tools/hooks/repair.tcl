# ============================================================================
# repair.tcl
# Layout tool repair hook after electrical repair
# ============================================================================

# Ports under case analysis keep all their loads unless named here.
# scan_en and test_mode already have the flow's own buffer trees, which are
# left untouched, so this repairs any other such port.
repair_design -case_ports
