# ============================================================================
# route.tcl
# Global route, antenna repair and detailed route
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}

define_corners slow fast
foreach lib $env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

read_db $env(IN_DB)
set ::clock_tree_built 1
set_mode func
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] modes.tcl]
read_capture_mode
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $dont_use_cells

# scan_en stays free, as in the clock tree stage.
unset_case_analysis [get_ports scan_en]

# The spare flops' clock gates pass the clock while scan_en is high, but the
# timer reads only their tied-low enable and stops the clock, so the enable
# is set high for the shift paths through them.
set_case_analysis 1 [get_pins -quiet spare_*_gate0/GATE]

set block [ord::get_db_block]
file mkdir $env(OUT_DIR)

proc report_stage {stage} {
    puts "timing at $stage"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    foreach clock [list $::core_clock $::fabric_clock] {
        foreach corner {slow fast} {
            puts "worst setup and hold of $clock at $corner"
            report_checks -path_delay max -corner $corner -to [all_registers -clock $clock -data_pins] -format end -group_path_count 3 -digits 3
            report_checks -path_delay min -corner $corner -to [all_registers -clock $clock -data_pins] -format end -group_path_count 3 -digits 3
        }
    }
    report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_capture_mode
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Nothing goes on TopMetal2, which is left to the chip.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Metal1 holds the rails and the cells' pins, so it keeps more of its
# tracks spare than the layers above.
set_global_routing_layer_adjustment Metal1    0.30
set_global_routing_layer_adjustment Metal2    0.15
set_global_routing_layer_adjustment Metal3    0.15
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# An overflow stops the stage, with the congestion report and a database to
# look at.
if {[catch {global_route -guide_file $env(OUT_DIR)/fme_route.guide \
                -congestion_report_file $env(OUT_DIR)/congestion.rpt -verbose} message]} {
    write_db  $env(OUT_DIR)/fme_grt.odb
    write_def $env(OUT_DIR)/fme_grt.def
    error "global route: $message"
}

# The router may end with gcells over their adjusted capacity that still
# have free tracks. Those count as overflow here too.
# The router writes the report only where some gcell is over capacity.
set overflow_gcells 0
if {[file exists $env(OUT_DIR)/congestion.rpt]} {
    set report [open $env(OUT_DIR)/congestion.rpt]
    set overflow_gcells [regexp -all {bbox =} [read $report]]
    close $report
}
puts "global route: $overflow_gcells gcells over capacity"

estimate_parasitics -global_routing
report_stage "global route"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Extraction reads the long SRAM input nets slower than the estimate from
# global routes, so slew keeps a fifth of its limit in hand. Sign-off's
# slow corner takes the extracted capacitance times 1.12, so capacitance
# keeps 15% in hand.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 15

# Hooks of the layout tool, such as buffering ports under case analysis
if {[info exists env(REPAIR_HOOK)]} {
    source $env(REPAIR_HOOK)
}

set setup_margin 0.0
set hold_margin  0.05
set setup_options [list -setup_margin $setup_margin]
# Hooks of the layout tool may replace the plain setup repair
if {[info exists env(SETUP_HOOK)]} {
    source $env(SETUP_HOOK)
} else {
    repair_timing -setup {*}$setup_options
}
set hold_options [list -hold_margin $hold_margin]
# Hooks of the layout tool may replace the plain hold repair
if {[info exists env(HOLD_HOOK)]} {
    source $env(HOLD_HOOK)
} else {
    repair_timing -hold {*}$hold_options
}
detailed_placement
global_route -end_incremental
check_placement -verbose

# The congestion map reads the guides of the repaired routes, not those
# of the first global route.
write_guides $env(OUT_DIR)/fme_route.guide

estimate_parasitics -global_routing
report_stage "global route after repair"

write_db  $env(OUT_DIR)/fme_grt.odb
write_def $env(OUT_DIR)/fme_grt.def

# A trial layout that is only measured may go on past a few gcells over
# capacity (ROUTE_OVERFLOW_ALLOWED); a release layout has none.
set overflow_allowed 0
if {[info exists env(ROUTE_OVERFLOW_ALLOWED)]} {
    set overflow_allowed $env(ROUTE_OVERFLOW_ALLOWED)
}
if {$overflow_gcells > $overflow_allowed} {
    error "global route leaves $overflow_gcells gcells over capacity, so detailed routing is not started"
}

# Detailed routing starts only from timing that is nearly met.
set route_wns_limit -0.10
set worst [sta::worst_slack -max]
if {$worst < $route_wns_limit} {
    error [format "setup misses by %.3f ns at global route, so detailed routing is not started" $worst]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set diode_cell sg13g2_antennanp
repair_antennas $diode_cell -ratio_margin 30
detailed_placement
check_placement -verbose
check_antennas

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
detailed_route -output_drc $env(OUT_DIR)/fme_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set router_violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $env(OUT_DIR)/fme_route_antenna.rpt]
puts "router violations $router_violations, antenna violations $antenna_violations"

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $env(OUT_DIR)/fme_route.odb
write_def $env(OUT_DIR)/fme_route.def

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(OUT_DIR)/fme_route.spef
read_spef $env(OUT_DIR)/fme_route.spef
report_stage "detailed route"
