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
repair_design -case_ports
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
foreach clock [list $core_clock $fabric_clock] {
    puts "worst setup path of $clock"
    report_checks -path_delay max -to [all_registers -clock $clock -data_pins] -format full_clock_expanded -digits 3
}
report_checks -path_delay max -group_path_count 10 -format end -digits 3

write_db      $env(OUT_DIR)/fme_placed.odb
write_def     $env(OUT_DIR)/fme_placed.def
write_verilog $env(OUT_DIR)/fme_placed.v
