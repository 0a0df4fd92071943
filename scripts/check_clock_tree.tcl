# ============================================================================
# check_clock_tree.tcl
# Clock insertion, skew and utilization of the final layout
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

# ----------------------------------------------------------------------------
# Targets in ns and percent
# ----------------------------------------------------------------------------

set insertion_limit [dict create $core_clock 2.50 $fabric_clock 1.50]
set skew_limit      [dict create $core_clock 0.40 $fabric_clock 0.20]
set advance_min     0.30
set advance_max     0.70
set util_limit      70.0

set faults 0
proc fault {text} {
    global faults
    incr faults
    puts "clock tree: FAULT $text"
}

# ----------------------------------------------------------------------------
# Layout, slow corner and parasitics
# ----------------------------------------------------------------------------

foreach path [list $env(IN_DEF) $env(IN_SPEF) $env(FUNC_SDC)] {
    if {![file exists $path] || [file size $path] == 0} {
        puts "clock tree: FAIL $path is missing or empty"
        exit 1
    }
}

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
read_def $env(IN_DEF)

# The targets hold for the tree as built, so the OCV derates are taken off.
read_sdc $env(FUNC_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

# The spare flops' clock gates have their enable tied low, which the timer
# takes for a stopped clock. Their enable is set high, so that the spare
# flops count among the registers at the arrival that they see in shift.
set_case_analysis 1 [get_pins -quiet spare_*_gate0/GATE]
read_spef $env(IN_SPEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Arrivals at the clock pins
# ----------------------------------------------------------------------------

proc arrivals {clock} {
    set registers {}
    set macros {}
    foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            fault "no arrival at [get_full_name $pin]"
            continue
        }
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[$master isBlock]} {
            lappend macros [list [get_full_name $pin] $arrival]
        } else {
            lappend registers [list [get_full_name $pin] $arrival]
        }
    }
    list $registers $macros
}

proc summary {pins} {
    set values [lsort -real [lmap pin $pins {lindex $pin 1}]]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]
}

puts [format "%-10s %9s %9s %9s %9s %9s %9s" clock registers min_ns mean_ns max_ns skew_ns limit]
foreach clock [list $core_clock $fabric_clock] {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        fault "clock $clock is not defined"
        continue
    }
    lassign [arrivals $clock] registers macros
    if {[llength $registers] == 0} {
        fault "clock $clock reaches no register"
        continue
    }
    lassign [summary $registers] earliest latest mean
    set skew [expr {$latest - $earliest}]
    puts [format "%-10s %9d %9.3f %9.3f %9.3f %9.3f %4.2f/%4.2f" $clock [llength $registers] \
        $earliest $mean $latest $skew [dict get $insertion_limit $clock] [dict get $skew_limit $clock]]

    if {$latest > [dict get $insertion_limit $clock]} {
        fault [format "%s insertion delay %.3f ns is over %.2f ns" $clock $latest [dict get $insertion_limit $clock]]
    }
    if {$skew > [dict get $skew_limit $clock]} {
        set early [lindex [lsort -real -index 1 $registers] 0 0]
        set late  [lindex [lsort -real -index 1 $registers] end 0]
        fault [format "%s skew %.3f ns is over %.2f ns, from %s to %s" $clock $skew [dict get $skew_limit $clock] $early $late]
    }

    # SRAM branch
    if {$clock ne $core_clock} {
        if {[llength $macros] > 0} {
            fault "$clock reaches [llength $macros] SRAM clock pins"
        }
        continue
    }
    if {[llength $macros] != 7} {
        fault "$clock reaches [llength $macros] SRAM clock pins, not 7"
    }
    foreach macro [lsort -index 0 $macros] {
        lassign $macro name arrival
        set advance [expr {$mean - $arrival}]
        puts [format "  %-28s %9.3f ns, %6.3f ns ahead of the mean" $name $arrival $advance]
        if {$advance < $advance_min || $advance > $advance_max} {
            fault [format "%s is %.3f ns ahead of the mean register arrival, outside %.2f to %.2f ns" \
                $name $advance $advance_min $advance_max]
        }
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0 || $cell_area <= 0.0} {
    puts "clock tree: FAIL no core or no cells in $env(IN_DEF)"
    exit 1
}
set util [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: cells %.0f um2, macros %.0f um2, core %.0f um2, %.1f%% (limit %.0f%%)" \
    $cell_area $macro_area $core_area $util $util_limit]
if {$util > $util_limit} {
    fault [format "utilization %.1f%% is over %.0f%%" $util $util_limit]
}

if {$faults > 0} {
    puts "clock tree: FAIL $faults faults"
    exit 1
}
puts "clock tree: PASS"
exit 0
