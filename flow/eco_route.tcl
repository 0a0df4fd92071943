# ============================================================================
# eco_route.tcl
# Incremental route of the nets that a change touched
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
unset_case_analysis [get_ports scan_en]

# The spare flops' clock gates pass the clock while scan_en is high, but the
# timer reads only their tied-low enable and stops the clock, so the enable
# is set high for the shift paths through them.
set_case_analysis 1 [get_pins -quiet spare_*_gate0/GATE]

set block [ord::get_db_block]
file mkdir $env(OUT_DIR)

set_routing_layers -signal $signal_layers -clock $clock_layers
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return [lsearch -all -inline -not -exact $lines ""]
}

proc report_timing_state {name} {
    puts "timing on $name"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_capture_mode
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Paths through the cells that the change added or rewired
proc report_change_paths {name cells} {
    if {![llength $cells]} return
    set pins {}
    foreach cell $cells {
        lappend pins {*}[get_pins -quiet -of_objects [get_cells [$cell getName]]]
    }
    puts "changed paths on $name"
    report_checks -path_delay max -through $pins -group_path_count 10 -format end -digits 3
    report_checks -path_delay min -through $pins -group_path_count 10 -format end -digits 3
    report_checks -path_delay max -through $pins -digits 3 -fields {fanout cap slew}
}

proc extract {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(OUT_DIR)/$name.spef
    read_spef $::env(OUT_DIR)/$name.spef
}

# Every net's pins, with each instance's cell and place
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc changed_nets {before} {
    set changed {}
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        lappend changed $name
    }
    return $changed
}

# Nets made before this session have no wire to destroy, and the router
# takes them up only if their pins change inside its incremental session,
# so one pin of each net is joined to it again.
proc destroy_wires {names} {
    set count 0
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
        incr count
    }
    return $count
}

proc route_touched {names label} {
    global_route -start_incremental
    set count [destroy_wires $names]
    global_route -end_incremental
    puts "eco route: $count nets routed again ($label)"
    detailed_route -output_drc $::env(OUT_DIR)/fme_route_drc.rpt \
        -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer -verbose 1
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

set touched [read_lines $env(ECO_NETS)]
set changed_cells {}
foreach path $env(ECO_CELLS) {
    foreach name [read_lines $path] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no instance $name in the database"
        }
        lappend changed_cells $inst
    }
}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
        }
    }
}
if {![llength $touched]} {
    error "no touched net in $env(ECO_NETS) or on the cells of $env(ECO_CELLS)"
}

# ----------------------------------------------------------------------------
# Route of the edits
# ----------------------------------------------------------------------------

set repair [expr {$env(ECO_REPAIR) == 1}]
if {$repair} {
    remove_fillers
}

route_touched $touched edits
extract fme_edits
report_timing_state fme_edits
report_change_paths fme_edits $changed_cells

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only cells that the repair adds or sizes may move, so every other cell is
# locked around the legalizer. A change on spare cells alone skips this
# step, since it must leave the base layers as they are.
if {$repair} {
    set before [net_signatures]
    set status [dict create]
    foreach inst [$block getInsts] {
        dict set status [$inst getName] [$inst getPlacementStatus]
    }

    repair_design -slew_margin 15 -cap_margin 15
    if {[info exists env(REPAIR_HOOK)]} {
        source $env(REPAIR_HOOK)
    }
    repair_timing -setup -setup_margin 0.0 -skip_cell_moves -skip_placing_again
    set hold_options [list -hold_margin 0.05]
    if {[info exists env(HOLD_HOOK)]} {
        source $env(HOLD_HOOK)
    } else {
        repair_timing -hold {*}$hold_options
    }

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name] && [dict get $status $name] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name]} {
            $inst setPlacementStatus [dict get $status $name]
        }
    }
    check_placement -verbose

    set repaired [changed_nets $before]
    puts "eco route: [llength $repaired] nets changed by the repair"
    set file [open $env(OUT_DIR)/repaired.txt w]
    puts $file [join $repaired \n]
    close $file
    if {[llength $repaired]} {
        route_touched $repaired repair
    }
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antenna_violations [check_antennas -report_file $env(OUT_DIR)/fme_route_antenna.rpt]
if {$antenna_violations && $repair} {
    set before [net_signatures]
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    route_touched [changed_nets $before] antennas
    set antenna_violations [check_antennas -report_file $env(OUT_DIR)/fme_route_antenna.rpt]
}

set router_violations [detailed_route_num_drvs]
puts "router violations $router_violations, antenna violations $antenna_violations"

write_db $env(OUT_DIR)/fme_route.odb

# ----------------------------------------------------------------------------
# Extracted timing after
# ----------------------------------------------------------------------------

extract fme_route
report_timing_state fme_route
report_change_paths fme_route $changed_cells
report_design_area
