# ============================================================================
# scan_enable_report.tcl
# Buffer trees of the test control ports, and their sink slews
# ============================================================================

proc stop {text} {
    puts "scan enable report: FAIL $text"
    exit 1
}

# Without parasitics (IN_SPEF empty) only the trees' cells are counted.
set with_slews [expr {$env(IN_SPEF) ne ""}]
set inputs [list $env(IN_DEF) $env(CHECK_SDC)]
if {$with_slews} {
    lappend inputs $env(IN_SPEF)
}
foreach path $inputs {
    if {![file exists $path] || [file size $path] == 0} {
        stop "$path is missing or empty"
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
if {[file extension $env(IN_DEF)] eq ".odb"} {
    read_db $env(IN_DEF)
} else {
    read_def $env(IN_DEF)
}
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$with_slews} {
    read_spef $env(IN_SPEF)
}

# The timer carries no slew along a net that the mode holds constant, so
# the ports are freed. The sign-off reads those slews all the same.
foreach port $env(TREE_PORTS) {
    unset_case_analysis [get_ports $port]
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Cells that pass the signal on, each with one input and one output
set repeater_pattern {^sg13g2_(buf|inv|dlygate4sd[123])_[0-9]+$}

# Sink slews are reported against these bounds, in ns
set slew_bounds {0.3 0.4 0.6 0.8 1.0}

proc pin_slew {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        stop "the timer has no pin $name"
    }
    set worst ""
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {![string is double -strict $slew]} {
            stop "no slew at $name ($slew)"
        }
        if {$worst eq "" || $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc count_line {title counts} {
    set words {}
    foreach key [lsort -dictionary [dict keys $counts]] {
        lappend words "$key [dict get $counts $key]"
    }
    puts "$title: [join $words {, }]"
}

# ----------------------------------------------------------------------------
# Walk from each port
# ----------------------------------------------------------------------------

foreach port $env(TREE_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "no port $port or no net on it"
    }

    set cells_by_master [dict create]
    set cells_by_level  [dict create]
    set sinks_by_pin    [dict create]
    set sinks {}
    set tree_inputs {}
    set deepest 0
    set widest 0
    set widest_net ""
    set wire_um 0.0
    set dont_touch_cells 0
    set dont_touch_nets 0
    set nets 0

    set queue [list [list [$bterm getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level
        incr nets
        if {[$net isDoNotTouch]} {
            incr dont_touch_nets
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set wire_um [expr {$wire_um + [$wire getLength] / double($dbu)}]
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set name   "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[regexp $repeater_pattern $master]} {
                set depth [expr {$level + 1}]
                dict incr cells_by_master $master
                dict incr cells_by_level $depth
                if {[$inst isDoNotTouch]} {
                    incr dont_touch_cells
                }
                lappend tree_inputs $name
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $depth]
                    }
                }
            } else {
                dict incr sinks_by_pin "$master/[[$iterm getMTerm] getName]"
                lappend sinks $name
                if {$level > $deepest} {
                    set deepest $level
                }
            }
        }
        if {$loads > $widest} {
            set widest $loads
            set widest_net [$net getName]
        }
    }
    if {[llength $sinks] == 0} {
        stop "$port reaches no sink"
    }
    set cell_count [llength $tree_inputs]
    puts [format "tree %s: %d sinks, %d cells, %d levels, %d nets, widest fanout %d (%s), wire %.0f um, dont_touch %d cells and %d nets" \
        $port [llength $sinks] $cell_count $deepest $nets $widest $widest_net $wire_um $dont_touch_cells $dont_touch_nets]
    count_line "tree $port sinks" $sinks_by_pin
    count_line "tree $port cells" $cells_by_master
    count_line "tree $port cells by level" $cells_by_level
    if {!$with_slews} continue

    # Slews at the sinks and at the tree's own inputs
    set worst_sink 0.0
    set worst_sink_pin ""
    set over [dict create]
    foreach bound $slew_bounds {
        dict set over $bound 0
    }
    foreach name $sinks {
        set slew [pin_slew $name]
        if {$slew > $worst_sink} {
            set worst_sink $slew
            set worst_sink_pin $name
        }
        foreach bound $slew_bounds {
            if {$slew > $bound} {
                dict incr over $bound
            }
        }
    }
    set worst_tree 0.0
    set worst_tree_pin ""
    foreach name $tree_inputs {
        set slew [pin_slew $name]
        if {$slew > $worst_tree} {
            set worst_tree $slew
            set worst_tree_pin $name
        }
    }

    puts [format "tree %s: worst sink slew %.3f ns at %s" $port $worst_sink $worst_sink_pin]
    if {$cell_count} {
        puts [format "tree %s: worst cell input slew %.3f ns at %s" $port $worst_tree $worst_tree_pin]
    }
    count_line "tree $port sinks above ns" $over
}
