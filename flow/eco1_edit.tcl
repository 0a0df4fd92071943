# ============================================================================
# eco1_edit.tcl
# ECO 1 netlist edits on the routed database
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
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}

read_db $env(IN_DB)
source $env(ECO_EDITS)

set db    [ord::get_db]
set block [ord::get_db_block]
file mkdir $env(OUT_DIR)

# ----------------------------------------------------------------------------
# References into the routed design
# ----------------------------------------------------------------------------

set new_nets  [dict create]
set tie_count 0
set added     {}

proc master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name"
    }
    return $master
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the routed design"
    }
    return $inst
}

# Registers of the release are scan flops, whose functional output is Q.
proc reference_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create $::block $name]
            }
            return [dict get $::new_nets $name]
        }
        inst {
            set iterm [[find_inst $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "no pin $pin on $name"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "$name/$pin is not connected"
            }
            return $net
        }
        default {
            error "reference $reference is not a net"
        }
    }
}

# Every constant input gets a tie cell of its own, as in the release.
proc connect {inst pin reference} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on [$inst getName]"
    }
    if {[lindex $reference 0] eq "constant"} {
        set value [lindex $reference 1]
        set name  [format "eco1_tie_%d" [incr ::tie_count]]
        set tie   [odb::dbInst_create $::block [master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] $name]
        set net   [odb::dbNet_create $::block ${name}_net]
        [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
        lappend ::added $name
        set reference [list new ${name}_net]
        dict set ::new_nets ${name}_net $net
    }
    $iterm connect [reference_net $reference]
}

# ----------------------------------------------------------------------------
# Copied cones
# ----------------------------------------------------------------------------

foreach cell $eco_cells {
    lassign $cell name cell_master pins
    set inst [odb::dbInst_create $block [master $cell_master] $name]
    lappend added $name
    dict for {pin reference} $pins {
        connect $inst $pin $reference
    }
}
puts "eco edit: [llength $eco_cells] gates copied"

# ----------------------------------------------------------------------------
# New and changed registers
# ----------------------------------------------------------------------------

# New registers are created as scan flops. Their clock, scan input and
# enable are joined when they are placed. The database escapes brackets
# inside a name, as the release's registers have them, or the timer reads
# the name as a bus bit and leaves the register's nets unannotated.
set old_inputs {}
set new_flops  {}
foreach register $eco_registers {
    lassign $register name register_master new pins
    set name [string map {[ \\[ ] \\]} $name]
    if {$new} {
        set inst [odb::dbInst_create $block [master [string map {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1} $register_master]] $name]
        lappend added $name
        lappend new_flops [list $name [lindex [dict get $pins CLK] 1]]
        foreach pin {D Q RESET_B} {
            connect $inst $pin [dict get $pins $pin]
        }
    } else {
        set inst [find_inst $name]
        set iterm [$inst findITerm D]
        set old [$iterm getNet]
        $iterm disconnect
        lappend old_inputs $old
        connect $inst D [dict get $pins D]
    }
}
puts "eco edit: [llength $new_flops] new registers, [llength $old_inputs] registers with a new input"

# ----------------------------------------------------------------------------
# Replaced cells
# ----------------------------------------------------------------------------

# The old input cones are removed from the registers back, as far as their
# cells drive nothing else.
proc loads {net} {
    set count [$net getBTermCount]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set removed {}
set touched {}
set queue $old_inputs
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net isSpecial]} continue
    if {[loads $net] > 0} {
        lappend touched [$net getName]
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {dfr|dll|lgcp|^RM_} $cell]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed "[$inst getName] $cell"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend queue {*}$inputs
}
puts "eco edit: [llength $removed] cells removed"

# ----------------------------------------------------------------------------
# Records and database
# ----------------------------------------------------------------------------

set file [open $env(OUT_DIR)/removed.txt w]
puts $file [join $removed \n]
close $file
set file [open $env(OUT_DIR)/added.txt w]
puts $file [join $added \n]
close $file
set file [open $env(OUT_DIR)/touched.txt w]
puts $file [join [lsort -unique $touched] \n]
close $file
set file [open $env(OUT_DIR)/new_flops.txt w]
puts $file [join $new_flops \n]
close $file

write_db $env(OUT_DIR)/fme_edit.odb
