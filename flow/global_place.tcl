# ============================================================================
# global_place.tcl
# First global placement of cells around the macros
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density -skip_io

estimate_parasitics -placement
report_design_area
report_worst_slack -max

write_db  $env(OUT_DIR)/fme_global.odb
write_def $env(OUT_DIR)/fme_global.def
