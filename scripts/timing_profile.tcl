# ============================================================================
# timing_profile.tcl
# Setup slack of every endpoint of the core clock at the slow corner, the
# full paths to a chosen list of endpoints, and the read and input paths of
# each SRAM, for the timing profile (scripts/timing_profile.py)
# ============================================================================
#
# Inputs (environment):
#   IN_DEF, IN_SPEF   routed layout and its slow-corner parasitics (the
#                     sign-off's extraction)
#   CHECK_SDC         functional constraints; FME_CLK_PERIOD sets the period
#   CHECK_LIBS        slow-corner libraries
#   PROFILE_OUT       output folder
#   PROFILE_PATHS     optional file of endpoint pins, one a line, whose full
#                     paths are written to paths.rpt
# Outputs: endpoints.tsv (pin, slack in ns), macros.tsv (macro, read slack,
# input setup slack, worst input pin) and paths.rpt.

foreach path [list $env(IN_DEF) $env(IN_SPEF) $env(CHECK_SDC)] {
    if {![file exists $path] || [file size $path] == 0} {
        puts "timing profile: FAIL $path is missing or empty"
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
set ::clock_tree_built 1
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $env(IN_SPEF)
file mkdir $env(PROFILE_OUT)

# Functional mode: the test controls are held by the SDC.
report_clock_properties
report_worst_slack -max -digits 3

# ----------------------------------------------------------------------------
# Every endpoint of clk: register data pins, SRAM inputs and outputs
# ----------------------------------------------------------------------------

set ends [concat \
    [get_pins -quiet [all_registers -clock clk -data_pins]] \
    [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *u_macro] -filter "direction == input"] \
    [all_outputs]]
set out [open $env(PROFILE_OUT)/endpoints.tsv w]
puts $out "pin\tslack_ns"
set count 0
foreach pin $ends {
    set slack [get_property $pin slack_max]
    # Unconstrained pins (scan inputs under case analysis, the SRAMs' tied
    # pins) have no slack.
    if {$slack eq "" || abs($slack) > 1e20} continue
    puts $out [format "%s\t%.4f" [get_full_name $pin] $slack]
    incr count
}
close $out
puts "timing profile: $count endpoints with a setup slack"
if {$count == 0} {
    puts "timing profile: FAIL no endpoint has a slack"
    exit 1
}

# ----------------------------------------------------------------------------
# SRAMs: read paths from each, setup of the paths into each
# ----------------------------------------------------------------------------

set out [open $env(PROFILE_OUT)/macros.tsv w]
puts $out "macro\tread_slack_ns\tread_end\tinput_slack_ns\tinput_pin"
foreach macro [get_cells -hierarchical *u_macro] {
    set name [get_full_name $macro]
    set read [find_timing_paths -path_delay max -from $macro -group_path_count 1]
    set input [find_timing_paths -path_delay max -to [get_pins -of_objects $macro -filter "direction == input"] -group_path_count 1]
    if {[llength $read] != 1 || [llength $input] != 1} {
        puts "timing profile: FAIL no read or input path at $name"
        exit 1
    }
    set read [lindex $read 0]
    set input [lindex $input 0]
    puts $out [format "%s\t%.4f\t%s\t%.4f\t%s" $name \
        [get_property $read slack] [get_full_name [get_property $read endpoint]] \
        [get_property $input slack] [get_full_name [get_property $input endpoint]]]
}
close $out
set paths [open $env(PROFILE_OUT)/paths.rpt w]
foreach macro [get_cells -hierarchical *u_macro] {
    puts $paths "read path of [get_full_name $macro]"
    with_output_to_variable report {
        report_checks -path_delay max -from $macro -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 3
    }
    puts $paths $report
    puts $paths "input path of [get_full_name $macro]"
    with_output_to_variable report {
        report_checks -path_delay max -to [get_pins -of_objects $macro -filter "direction == input"] \
            -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 3
    }
    puts $paths $report
}

# ----------------------------------------------------------------------------
# Full paths to the listed endpoints
# ----------------------------------------------------------------------------

if {[info exists env(PROFILE_PATHS)] && $env(PROFILE_PATHS) ne ""} {
    set list [open $env(PROFILE_PATHS)]
    foreach pin [split [read $list] \n] {
        if {$pin eq ""} continue
        puts $paths "endpoint $pin"
        set name [string map [list "\[" "\\\[" "\]" "\\\]"] $pin]
        if {[string first / $pin] < 0} {
            set object [get_ports $name]
        } else {
            set object [get_pins $name]
        }
        with_output_to_variable report {
            report_checks -path_delay max -to $object -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 3
        }
        puts $paths $report
    }
    close $list
}
close $paths
puts "timing profile: done"
