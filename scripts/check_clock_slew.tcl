# ============================================================================
# check_clock_slew.tcl
# Clock-path slew of one mode and corner
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set mode   $env(CHECK_MODE)
set corner $env(CHECK_CORNER)
set sdc    $env(CHECK_SDC)

proc stop {verdict text} {
    puts "clock slew: $verdict $text"
    exit [expr {$verdict eq "FAIL"}]
}

proc read_text {path} {
    if {![file readable $path]} {
        stop FAIL "cannot read $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# The layout must be there even where no limit applies.
foreach path [list $env(IN_DEF) $env(IN_SPEF)] {
    if {![file exists $path] || [file size $path] == 0} {
        stop FAIL "$path is missing or empty"
    }
}

# ----------------------------------------------------------------------------
# Clock-path limits in the constraints
# ----------------------------------------------------------------------------

# Only limits given with -clock_path count, since set_max_transition without
# it bounds the data paths.
proc limit_lines {path} {
    set lines {}
    foreach line [split [read_text $path] \n] {
        set line [string trim $line]
        if {[regexp {^set_max_transition\M} $line] && [string match "*-clock_path*" $line]} {
            lappend lines $line
        }
    }
    return $lines
}

set sdc_files [glob -nocomplain [file join [file dirname $sdc] *.sdc]]
if {[llength $sdc_files] == 0} {
    stop FAIL "no constraints beside $sdc"
}
set all_limits {}
foreach path $sdc_files {
    lappend all_limits {*}[limit_lines $path]
}
if {[llength $all_limits] == 0} {
    stop PASS "does not apply, since no file in [file dirname $sdc] sets set_max_transition -clock_path"
}

# The mode's own file and those it sources
set mode_files [list $sdc]
set mode_limits {}
for {set index 0} {$index < [llength $mode_files]} {incr index} {
    set path [lindex $mode_files $index]
    lappend mode_limits {*}[limit_lines $path]
    foreach {- name} [regexp -all -inline {\msource\s.*?([A-Za-z0-9_.]+\.sdc)} [read_text $path]] {
        lappend mode_files [file join [file dirname $sdc] $name]
    }
}
if {[llength $mode_limits] == 0} {
    stop PASS "does not apply in mode $mode, whose constraints set no clock-path limit"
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
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $env(IN_SPEF)

set block [ord::get_db_block]

# Limit of each clock and edge, the tightest where several apply
set limits [dict create]
foreach line $mode_limits {
    set edges {rise fall}
    set value ""
    set clocks {}
    set words [regexp -all -inline {\[[^\]]*\]|\S+} $line]
    foreach word [lrange $words 1 end] {
        switch -regexp -- $word {
            {^-clock_path$} {}
            {^-rise$}       { set edges rise }
            {^-fall$}       { set edges fall }
            {^[0-9.]+$}     { set value $word }
            {^\[all_clocks\]$} { set clocks [lmap clock [all_clocks] {get_name $clock}] }
            {^\[get_clocks } { set clocks [lmap clock [eval [string range $word 1 end-1]] {get_name $clock}] }
            default { stop FAIL "cannot read '$word' in: $line" }
        }
    }
    if {$value eq "" || [llength $clocks] == 0} {
        stop FAIL "no value or no clock in: $line"
    }
    foreach clock $clocks {
        foreach edge $edges {
            if {![dict exists $limits $clock $edge] || $value < [dict get $limits $clock $edge]} {
                dict set limits $clock $edge $value
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Pins of each clock tree
# ----------------------------------------------------------------------------

# The tree is walked from the clock port through every cell with a single
# output that is not a register, so buffers, inverters, clock gates and
# muxes are all taken, and it stops at the register and SRAM clock pins.
set registers [dict create]
foreach cell [all_registers] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

proc tree_pins {port} {
    global block registers
    set pins {}
    set nets [list [[$block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![$iterm isInputSignal] || [dict exists $registers [$inst getName]]} {
                continue
            }
            set outputs [lsearch -all -inline -not [lmap term [$inst getITerms] {
                expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : ""}
            }] ""]
            if {[llength $outputs] == 1} {
                lappend pins "[$inst getName]/[[[lindex $outputs 0] getMTerm] getName]"
                lappend nets [[lindex $outputs 0] getNet]
            }
        }
    }
    return [lsort -unique $pins]
}

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------

set over 0
puts [format "%-8s %-8s %-8s %7s %9s %9s %s" mode corner clock pins worst_ns limit_ns worst_pin]
foreach clock [dict keys $limits] {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set pins [tree_pins $port]
    if {[llength $pins] < 2} {
        stop FAIL "clock $clock reaches no tree from $port"
    }
    set worst 0.0
    set worst_pin ""
    foreach name $pins {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        foreach edge [dict keys [dict get $limits $clock]] {
            set slew [get_property $pin slew_max_$edge]
            if {![string is double -strict $slew]} {
                stop FAIL "no slew at $name"
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
            set limit [dict get $limits $clock $edge]
            if {$slew > $limit} {
                incr over
                if {$over <= 20} {
                    puts [format "clock slew: FAULT %s %s %.3f ns over %.3f ns at %s" $clock $edge $slew $limit $name]
                }
            }
        }
    }
    puts [format "%-8s %-8s %-8s %7d %9.3f %9.3f %s" $mode $corner $clock [llength $pins] $worst \
        [tcl::mathfunc::min {*}[dict values [dict get $limits $clock]]] $worst_pin]
}

if {$over > 0} {
    stop FAIL "$over pin slews over the limit in mode $mode at $corner"
}
stop PASS "every clock pin within its limit in mode $mode at $corner"
