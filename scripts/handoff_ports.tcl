# ============================================================================
# handoff_ports.tcl
# Port slacks of the flat block or its timing model
# ============================================================================

set view   $env(CHECK_VIEW)
set mode   $env(CHECK_MODE)
set corner $env(CHECK_CORNER)
file mkdir $env(CHECK_WORK)

foreach lib $env(CHECK_LIBS) {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set file [open $env(CHECK_NETLIST)]
set declarations {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s} $line]} {
        lappend declarations [string trim $line]
    } elseif {[llength $declarations]} {
        break
    }
}
close $file
if {![llength $declarations]} {
    error "no port declarations in $env(CHECK_NETLIST)"
}

# The model stands alone in a wrapper whose ports have the block's names, so
# one SDC serves both views.
if {$view eq "model"} {
    read_liberty $env(CHECK_MODEL)
    set names [lmap declaration $declarations { string trimright [lindex $declaration end] ";" }]
    set wrapper [file join $env(CHECK_WORK) fme_wrapper_${mode}_$corner.v]
    set file [open $wrapper w]
    puts $file "module fme_wrapper ([join $names {, }]);"
    foreach declaration $declarations {
        puts $file "  $declaration"
    }
    puts $file "  fme u_fme ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design fme_wrapper
} elseif {$view eq "flat"} {
    read_verilog $env(CHECK_NETLIST)
    link_design fme
} else {
    error "CHECK_VIEW must be flat or model, not $view"
}

# ----------------------------------------------------------------------------
# Port constraints
# ----------------------------------------------------------------------------

# Budgets count from the clock at its port, which is all a model can show,
# and without the driving cell, as the models were written.
set file [open $env(CHECK_SDC)]
set lines [split [read $file] \n]
close $file
set kept {}
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    lappend kept [regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line ""]
}
set port_sdc [file join $env(CHECK_WORK) ports_${view}_${mode}_$corner.sdc]
set file [open $port_sdc w]
puts $file [join $kept \n]
close $file

read_sdc $port_sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {$view eq "flat"} {
    read_spef $env(CHECK_SPEF)
}

# ----------------------------------------------------------------------------
# Worst slack through each port
# ----------------------------------------------------------------------------

proc worst {side direction port} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay $side $option $port -group_path_count 1]
    set slack ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# A port without a path is written with the reason that the timer gives,
# so that the comparison can tell a clock or a constant from a lost arc.
proc untimed {port} {
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock_src $pin]} {
        return "clock"
    }
    set value [sta::pin_case_logic_value $pin]
    if {$value in {0 1}} {
        return "constant $value"
    }
    return "no path"
}

set file [open $env(CHECK_OUT) w]
set count 0
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set name [get_full_name $port]
    foreach side {max min} {
        set slack [worst $side $direction $port]
        if {$slack eq ""} {
            puts $file [format "%s\t%s\t%s\t-\t%s" $name $direction $side [untimed $port]]
        } else {
            puts $file [format "%s\t%s\t%s\t%.4f\ttimed" $name $direction $side $slack]
            incr count
        }
    }
}
close $file
puts "port slacks $view $mode $corner: $count"
if {$count == 0} {
    error "no port is timed"
}
