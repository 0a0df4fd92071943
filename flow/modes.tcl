# ============================================================================
# modes.tcl
# Scan capture mode beside the functional one
# ============================================================================

# Capture runs the functional paths with test_mode high: the clock gates
# pass their clocks through the test input and the reset pins reach the
# flops through the synchronizers' bypass. The mode gets scenes of its own
# at both corners, so that timing repair sees its ends beside the
# functional ones. Shift needs no scenes, because its paths are timed in the
# functional mode with scan_en left free, under the same hold uncertainty.
# The functional mode must be named before its constraints are read, since
# naming the first mode deletes the constraints of the default one.
proc read_capture_mode {} {
    read_sdc -mode capture $::env(CAPTURE_SDC)
    if {![info exists ::capture_scenes]} {
        define_scene capture_slow -mode capture -liberty $::env(SLOW_LIBS)
        define_scene capture_fast -mode capture -liberty $::env(FAST_LIBS)
        set ::capture_scenes {capture_slow capture_fast}
    }
    set_mode capture
    set_propagated_clock [all_clocks]
    set_mode func
}

proc report_capture_mode {} {
    foreach scene $::capture_scenes {
        puts "worst setup and hold of capture at $scene"
        report_checks -path_delay max -scenes $scene -format end -group_path_count 3 -digits 3
        report_checks -path_delay min -scenes $scene -format end -group_path_count 3 -digits 3
    }
}
