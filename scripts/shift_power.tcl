# ============================================================================
# shift_power.tcl
# Scan shift power and static drop of the final layout
# ============================================================================

foreach name {TECH_LEF CELL_LEF MACRO_LEFS POWER_LIBS IN_DEF IN_SPEF SHIFT_SDC ACTIVITY ACTIVITY_SCOPE SUPPLY_VOLTS OUT_DIR} {
    if {![info exists env($name)]} {
        error "shift power: $name is not set"
    }
}
foreach path [list $env(IN_DEF) $env(IN_SPEF) $env(SHIFT_SDC) $env(ACTIVITY) {*}$env(POWER_LIBS)] {
    if {![file readable $path] || [file size $path] == 0} {
        error "shift power: cannot read $path"
    }
}
file mkdir $env(OUT_DIR)

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $env(POWER_LIBS) {
    read_liberty $lib
}
read_def $env(IN_DEF)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $env(SHIFT_SDC)
set_propagated_clock [all_clocks]
read_spef $env(IN_SPEF)

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_vcd -scope $env(ACTIVITY_SCOPE) $env(ACTIVITY)

# A pin that the dump does not name would fall back to the default rate,
# which is far from a shift's, so every such pin fails the run. Clock pins
# keep the clock's own rate.
set pins 0
set missing {}
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[[$pin instance] liberty_cell] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ni {vcd clock}} {
        lappend missing [get_full_name $pin]
    }
}
puts "shift power: $pins pins, [llength $missing] without shift activity"
if {$pins == 0 || [llength $missing] > 0} {
    error "shift power: [llength $missing] of $pins pins have no shift activity, [lindex $missing 0] first"
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power -digits 4
report_power -digits 6 -format json > [file join $env(OUT_DIR) shift_power.json]

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

# The solver feeds each net at all of its block pins, and the sign-off at
# those on their highest layer, so the two agree only while every pin is on
# one layer. A net without pins would be fed at made-up bumps instead.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    set pin_shapes 0
    set layers {}
    foreach port [[$block findNet $net] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                incr pin_shapes
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    if {$pin_shapes == 0 || [llength $layers] != 1} {
        error "shift power: $net has $pin_shapes pin shapes on layers {$layers}, not pins on one layer"
    }
    puts "shift power: $net fed at $pin_shapes pin shapes on $layers"
}

set_pdnsim_net_voltage -net VDD -voltage $env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

set drops {}
foreach net {VDD VSS} {
    set csv [file join $env(OUT_DIR) $net.voltage.csv]
    file delete $csv
    analyze_power_grid -net $net -voltage_file $csv
    if {![file readable $csv]} {
        error "shift power: no voltages were written for $net"
    }

    # The worst pin is the lowest on VDD and the highest on VSS.
    set file [open $csv]
    gets $file header
    set columns [split [string map {" " ""} $header] ,]
    set voltage_column [lsearch -regexp $columns {(?i)^voltage}]
    set instance_column [lsearch -regexp $columns {(?i)^instance}]
    if {$voltage_column < 0} {
        error "shift power: no voltage column in $csv: $header"
    }
    set worst ""
    set where ""
    set count 0
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set volts [string trim [lindex $fields $voltage_column]]
        if {![string is double -strict $volts]} {
            error "shift power: cannot read the voltage in $csv: $line"
        }
        incr count
        set drop [expr {$net eq "VDD" ? $env(SUPPLY_VOLTS) - $volts : $volts}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
            set where [expr {$instance_column < 0 ? "" : [string trim [lindex $fields $instance_column]]}]
        }
    }
    close $file
    if {$count == 0} {
        error "shift power: $csv holds no pin"
    }
    set percent [expr {100.0 * $worst / $env(SUPPLY_VOLTS)}]
    puts [format "shift power: %s drop %.4f mV (%.4f %%) at %s, %d pins" $net [expr {$worst * 1e3}] $percent $where $count]
    lappend drops [format {"%s": {"drop_mv": %.6f, "drop_pct": %.6f, "instance": "%s", "pins": %d}} \
                       $net [expr {$worst * 1e3}] $percent $where $count]
}

set file [open [file join $env(OUT_DIR) shift_drop.json] w]
puts $file "\{[join $drops {, }]\}"
close $file
puts "shift power: written [file join $env(OUT_DIR) shift_power.json] and shift_drop.json"
