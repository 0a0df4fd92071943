# ============================================================================
# eco.tcl
# Timing and electrical ECO on the routed database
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

# Sign-off times the slow corner with the extracted capacitance times 1.12
# and the fast one times 0.88. Repaired on the nominal values, a buffer that
# drove 187 fF at 1.2 ns of slew read 0.27 ns better here than at sign-off,
# so each corner reads its own scaled copy.
# The capture mode's scenes read the same copies.
set corner_capacitance {slow 1.12 fast 0.88}
set corner_scenes      {slow {slow capture_slow} fast {fast capture_fast}}

proc extract_and_report {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(OUT_DIR)/$name.spef
    dict for {corner factor} $::corner_capacitance {
        set scaled $::env(OUT_DIR)/${name}_$corner.spef
        puts [exec python3 scripts/spef_scale.py $::env(OUT_DIR)/$name.spef --factor $factor --out $scaled]
        foreach scene [dict get $::corner_scenes $corner] {
            read_spef -corner $scene $scaled
        }
    }
    puts "timing on $name"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_checks -path_delay max -group_path_count 5 -format end -digits 3
    report_checks -path_delay min -group_path_count 5 -format end -digits 3
    report_capture_mode
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Every net's pins, with each instance's cell and place, so that the nets
# which the repair touches can be found afterwards.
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

# ----------------------------------------------------------------------------
# Extracted timing before
# ----------------------------------------------------------------------------

extract_and_report fme_route

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [net_signatures]

# A spare cell that legalizing left in a channel mouth moves out of it, away
# from the spine, since no cluster may lie in a mouth. It stands FIRM on the
# site grid there, so that legalizing moves its neighbours: a cell moved
# without that was put back into the mouth.
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set spares_moved 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set mouth [$blockage getBBox]
    set westward [expr {[$mouth xMin] + [$mouth xMax] < [$core xMin] + [$core xMax]}]
    set next [expr {$westward ? [$mouth xMin] : [$mouth xMax]}]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= [$mouth xMin] || [$mouth xMax] <= [$box xMin] ||
            [$box yMax] <= [$mouth yMin] || [$mouth yMax] <= [$box yMin]} continue
        if {$westward} {
            set next [expr {[$core xMin] + ($next - [$box dx] - [$core xMin]) / $site * $site}]
            set x $next
        } else {
            set x [expr {[$core xMin] + ($next - [$core xMin] + $site - 1) / $site * $site}]
            set next [expr {$x + [$box dx]}]
        }
        $inst setLocation $x [lindex [$inst getLocation] 1]
        $inst setPlacementStatus FIRM
        incr spares_moved
    }
}
puts "spare cells moved out of channel mouths: $spares_moved"

# Sign-off's slow corner takes the extracted capacitance times 1.12, which
# put a repair buffer at 309 fF against its limit of 300 fF. Slew and
# capacitance keep 15% in hand.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15

# Hooks of the layout tool, such as buffering ports under case analysis
if {[info exists env(REPAIR_HOOK)]} {
    source $env(REPAIR_HOOK)
}
# Clock-path slew. Repair leaves the clock nets alone, and the clock pins
# must stay within 0.20 ns at every corner, which the tree builder's
# estimate missed by 5 ps at two inputs of a gated tree on the first
# release 3.0 layout. A tree driver whose loads read over 0.18 ns on the
# extraction is sized up one step.
set clock_slew_target 0.18
set clock_drivers_upsized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        # The reset trees are built by the tree builder too, but carry data
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq "" || [llength [get_property $pin clocks]] == 0} continue
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
    }
    if {$driver eq "" || $worst <= $clock_slew_target} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind strength] || $strength >= 16} {
        puts [format "clock slew: %s (%s) drives %.3f ns and has no larger size" [$driver getName] $master $worst]
        continue
    }
    set larger sg13g2_${kind}_[expr {$strength * 2}]
    puts [format "clock slew: %s %s to %s for %.3f ns on %s" [$driver getName] $master $larger $worst [$net getName]]
    replace_cell [$driver getName] $larger
    incr clock_drivers_upsized
}
puts "clock slew: $clock_drivers_upsized tree drivers sized up"

set setup_margin $eco_setup_margin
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
check_placement -verbose

# The wires of nets whose pins changed or moved are taken off, so that the
# router connects them afresh. Wires of other nets stay.
set touched 0
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets touched"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------

set diode_cell sg13g2_antennanp
repair_antennas $diode_cell -ratio_margin 30
detailed_placement
check_placement -verbose

detailed_route -output_drc $env(OUT_DIR)/fme_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set router_violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $env(OUT_DIR)/fme_eco_antenna.rpt]
puts "router violations $router_violations, antenna violations $antenna_violations"

write_db  $env(OUT_DIR)/fme_eco.odb
write_def $env(OUT_DIR)/fme_eco.def

# ----------------------------------------------------------------------------
# Extracted timing after
# ----------------------------------------------------------------------------

extract_and_report fme_eco
report_design_area
