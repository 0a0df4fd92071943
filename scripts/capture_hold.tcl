# ============================================================================
# capture_hold.tcl
# Hold paths of one mode, and capture's own
# ============================================================================

set mode   $env(CHECK_MODE)
set out    $env(CHECK_OUT)
set window 1.0

proc stop {text} {
    puts "capture hold: FAIL $text"
    exit 1
}

foreach path [list $env(IN_DEF) $env(IN_SPEF) $env(CHECK_SDC)] {
    if {![file exists $path] || [file size $path] == 0} {
        stop "$path is missing or empty"
    }
}

# ----------------------------------------------------------------------------
# Layout, corner and parasitics
# ----------------------------------------------------------------------------

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $env(IN_DEF)
set ::clock_tree_built 1
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $env(IN_SPEF)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Path lists
# ----------------------------------------------------------------------------

proc read_paths {path {empty_ok 0}} {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
    set paths {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 3} {
            stop "cannot read '$line' in $path"
        }
        lappend paths $fields
    }
    close $file
    if {[llength $paths] == 0 && !$empty_ok} {
        stop "$path holds no path"
    }
    return $paths
}

proc write_paths {path paths} {
    set file [open $path w]
    foreach fields $paths {
        puts $file [join $fields \t]
    }
    close $file
}

# A register's start is given by its instance, a port's by the port.
proc start_object {name} {
    set slash [string last / $name]
    if {$slash < 0} {
        return [get_ports $name]
    }
    return [get_cells [string range $name 0 [expr {$slash - 1}]]]
}

proc path_fields {path} {
    list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [format %.6f [get_property $path slack]]
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# list: every hold path of the mode under the window, up to five an end.
# verify: capture paths missing from the functional list are looked up one
# by one in the functional mode, since a path that is not among the five
# worst of its end is still a functional path.
# report: the worst capture paths that the functional mode lacks, in full.
switch $env(CHECK_STEP) {
    list {
        set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 5 \
                       -slack_max $window -sort_by_slack]
        if {[llength $paths] == 0} {
            stop "no hold path under $window ns in mode $mode"
        }
        write_paths $out [lmap path $paths {path_fields $path}]
        puts "capture hold: $mode has [llength $paths] hold paths under $window ns"
    }
    verify {
        set known [dict create]
        foreach fields [read_paths $env(FUNC_PATHS)] {
            dict set known "[lindex $fields 0] [lindex $fields 1]" 1
        }
        set capture_paths [read_paths $env(CAPTURE_PATHS)]
        set own {}
        set looked 0
        foreach fields $capture_paths {
            lassign $fields start end slack
            if {[dict exists $known "$start $end"]} continue
            incr looked
            set from [start_object $start]
            set found [find_timing_paths -path_delay min -from $from -to [get_pins $end]]
            if {[llength $found] == 0} {
                lappend own $fields
            }
        }
        write_paths $out $own
        puts "capture hold: [llength $capture_paths] capture paths under $window ns, $looked looked up, [llength $own] not functional paths"
    }
    report {
        set own [read_paths $env(OWN_PATHS) 1]
        puts "capture hold: [llength $own] capture paths under $window ns are not functional paths"
        foreach fields [lrange $own 0 4] {
            lassign $fields start end slack
            puts "capture only: $slack ns from $start to $end"
            set from [start_object $start]
            report_checks -path_delay min -from $from -to [get_pins $end] -format full_clock_expanded \
                -fields {slew cap fanout} -digits 4
        }
    }
    default {
        stop "unknown step $env(CHECK_STEP)"
    }
}
