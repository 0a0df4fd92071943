# ============================================================================
# check_place.tcl
# Constraint, macro and supply checks of a placed stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
if {[info exists env(FLOW_SETTINGS)]} {
    source $env(FLOW_SETTINGS)
}

# ----------------------------------------------------------------------------
# Design and one mode
# ----------------------------------------------------------------------------

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $env(IN_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set faults {}

# A name that matches nothing is only a warning to the timer, so the SDC is
# read with its messages caught and any warning counts as a fault.
with_output_to_variable sdc_messages { read_sdc $env(CHECK_SDC) }
puts $sdc_messages
foreach line [split $sdc_messages \n] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend faults "constraint: $line"
    }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# Free spare flops get no clock in operation and capture, since their
# gate's enable is tied low, and scan shift clocks them. They are timed as
# in shift, so that their scan paths count as constrained paths here.
set_case_analysis 1 [get_pins -quiet spare_*_gate0/GATE]

source [file join [file dirname [info script]] rc.tcl]
estimate_parasitics -placement

with_output_to_variable setup_messages { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
puts $setup_messages
if {[string trim $setup_messages] ne ""} {
    lappend faults "check_setup reports problems"
}

with_output_to_variable open_paths { report_checks -unconstrained -path_delay max -format end -group_path_count 20 }
if {[regexp {unconstrained} $open_paths]} {
    puts $open_paths
    lappend faults "unconstrained paths"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$box xMin] < [$rbox xMax] && [$rbox xMin] < [$box xMax] && [$box yMin] < [$rbox yMax] && [$rbox yMin] < [$box yMax]} {
            lappend faults "row [$row getName] runs under macro $name"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {[incr open_supplies] <= 10} {
                puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_supplies} {
    lappend faults "$open_supplies supply pins are not connected"
}

# Cells touch the rails only once they are legal, so the grid is traced
# after detailed placement alone. The power grid stage traces it with the
# macros.
if {[info exists env(CHECK_GRID)] && $env(CHECK_GRID)} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend faults "grid of $net: $message"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault $faults {
    puts "FAULT $fault"
}
if {[llength $faults]} {
    error "[llength $faults] faults in [file tail $env(CHECK_SDC)] on [file tail $env(IN_DB)]"
}
puts "check passed: [file tail $env(CHECK_SDC)] on [file tail $env(IN_DB)]"
