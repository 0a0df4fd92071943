# ============================================================================
# change_edit.tcl
# Edits of a metal-only change on the release's final database: spare inputs
# off their ties, outputs and taps on the change's nets, and the wires of
# every touched net taken off
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_db $env(IN_DB)

set block [ord::get_db_block]
file mkdir $env(OUT_DIR)
source $env(ECO_EDITS)

# The release's dont_touch cells, which the finish step marks again
set file [open $env(OUT_DIR)/dont_touch.txt w]
set kept 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $file [$inst getName]
        incr kept
    }
}
close $file
puts "eco edit: $kept dont_touch cells in the release"

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return [lsearch -all -inline -not -exact $lines ""]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco edit: no instance $name"
    }
    return $inst
}

# ----------------------------------------------------------------------------
# Used spares and the ties whose nets change may be rewired
# ----------------------------------------------------------------------------

set released 0
foreach name [concat $eco_used_spares $eco_ties] {
    set inst [find_inst $name]
    if {![string match spare_* $name]} {
        error "eco edit: $name is not a spare cell"
    }
    $inst setDoNotTouch 0
    incr released
}
puts "eco edit: dont_touch cleared on $released spare cells and ties"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set created 0
foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco edit: net $name exists already"
    }
    odb::dbNet_create $block $name
    incr created
}

set moved 0
foreach connection $eco_connections {
    lassign $connection inst_name pin net_name
    set inst [find_inst $inst_name]
    if {[$inst isDoNotTouch]} {
        error "eco edit: $inst_name is dont_touch"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco edit: $inst_name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco edit: no net $net_name"
    }
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        error "eco edit: $net_name is a [$net getSigType] net"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    incr moved
}
puts "eco edit: $created nets made, $moved pins joined"

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------

# Nets that only gain pins keep their wires; the route adds a branch.
set branches [dict create]
foreach line [read_lines $env(ECO_BRANCHES)] {
    dict set branches [lindex $line 0] 1
}
set touched [read_lines $env(ECO_NETS)]
set unwired 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco edit: no touched net $name"
    }
    if {[dict exists $branches $name]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "eco edit: [llength $touched] touched nets, $unwired wires taken off, [dict size $branches] kept for a branch"

# Every cell stays where the release put it
set moved_cells 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        incr moved_cells
    }
}
if {$moved_cells} {
    error "eco edit: $moved_cells cells are not placed"
}

write_db  $env(OUT_DIR)/fme_edit.odb
write_def $env(OUT_DIR)/fme_edit.def
