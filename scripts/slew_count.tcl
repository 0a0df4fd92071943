# ============================================================================
# slew_count.tcl
# Data pins above given transitions at one corner
# ============================================================================

foreach path [list $env(IN_DEF) $env(IN_SPEF) $env(CHECK_SDC)] {
    if {![file exists $path] || [file size $path] == 0} {
        puts "slew count: FAIL $path is missing or empty"
        exit 1
    }
}

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $env(IN_DEF)
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $env(IN_SPEF)

# Each bound in turn becomes the design's transition limit, and the pins
# that break it are counted from the violator report.
foreach bound $env(SLEW_BOUNDS) {
    set_max_transition $bound [current_design]
    with_output_to_variable report { report_check_types -max_slew -violators -digits 3 }
    set count 0
    set worst_slew 0.0
    set worst_pin ""
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            if {$limit != $bound} continue
            incr count
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin $pin
            }
        }
    }
    if {$count} {
        set cell [get_property [get_cells -of_objects [get_pins $worst_pin]] ref_name]
        puts [format "slew count: %d pins above %.2f ns, worst %s (%s) at %.3f ns" $count $bound $worst_pin $cell $worst_slew]
    } else {
        puts [format "slew count: 0 pins above %.2f ns" $bound]
    }
}
