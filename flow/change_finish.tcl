# ============================================================================
# change_finish.tcl
# Final checks and outputs of a metal-only change: the spliced DEF is read,
# the release's dont_touch cells are marked again, and fill stays as the
# release placed it
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------------

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Timing libraries and design
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

read_def $env(IN_DEF)
set ::clock_tree_built 1
set_mode func
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] modes.tcl]
read_capture_mode
source [file join [file dirname [info script]] rc.tcl]

set block [ord::get_db_block]
file mkdir $env(OUT_DIR)

# ----------------------------------------------------------------------------
# dont_touch, as the release had it
# ----------------------------------------------------------------------------

set file [open $env(DONT_TOUCH)]
set marked 0
foreach name [split [string trim [read $file]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco finish: no instance $name"
    }
    $inst setDoNotTouch 1
    incr marked
}
close $file
puts "eco finish: dont_touch set again on $marked cells"

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------

check_placement -verbose

# No diode can be added, so antenna violations of the change's nets are
# cured by bridges on Metal1 to Metal4 alone.
set_routing_layers -signal $eco_signal_layers
set antenna_before [check_antennas -report_file $env(OUT_DIR)/fme_spliced_antenna.rpt]
puts "eco finish: antenna violations before bridges $antenna_before"
if {$antenna_before} {
    repair_antennas sg13g2_antennanp -jumper_only
}
set antenna_violations [check_antennas -report_file $env(OUT_DIR)/fme_final_antenna.rpt]
drt::check_drc -output_file $env(OUT_DIR)/fme_final_drc.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $env(OUT_DIR)/fme_final_grid_$net.rpt
}
report_design_area
puts "antenna violations $antenna_violations"

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db      $env(OUT_DIR)/fme_final.odb
write_def     $env(OUT_DIR)/fme_final.def
write_verilog $env(OUT_DIR)/fme_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $env(OUT_DIR)/fme_final_pg.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(OUT_DIR)/fme_final.spef
read_spef $env(OUT_DIR)/fme_final.spef

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach clock [list $core_clock $fabric_clock] {
    foreach corner {slow fast} {
        puts "worst setup and hold of $clock at $corner"
        report_checks -path_delay max -corner $corner -to [all_registers -clock $clock -data_pins] -format end -group_path_count 3 -digits 3
        report_checks -path_delay min -corner $corner -to [all_registers -clock $clock -data_pins] -format end -group_path_count 3 -digits 3
    }
}
report_capture_mode
report_check_types -max_slew -max_capacitance -max_fanout -violators
