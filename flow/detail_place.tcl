# ============================================================================
# detail_place.tcl
# Electrical repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

buffer_ports
source [file join [file dirname [info script]] scan_enable_tree.tcl]
repair_design

# Hooks of the layout tool, such as buffering ports under case analysis
if {[info exists env(REPAIR_HOOK)]} {
    source $env(REPAIR_HOOK)
}

estimate_parasitics -placement
repair_timing -setup
global_connect

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap} -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3

write_db      $env(OUT_DIR)/fme_placed.odb
write_def     $env(OUT_DIR)/fme_placed.def
write_verilog $env(OUT_DIR)/fme_placed.v
