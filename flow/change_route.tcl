# ============================================================================
# change_route.tcl
# Route of a metal-only change's nets in a scratch session: every other net
# keeps its wires as fixed special shapes, so that the router moves nothing
# of the release, and the change's nets take Metal4 at most
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $env(IN_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
file mkdir $env(OUT_DIR)

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return [lsearch -all -inline -not -exact $lines ""]
}

set touched [dict create]
set branched [dict create]
foreach line [read_lines $env(ECO_BRANCHES)] {
    dict set branched [lindex $line 0] 1
}
foreach name [read_lines $env(ECO_NETS)] {
    if {[dict exists $branched $name]} {
        dict set touched ${name}__eco_branch 1
    } else {
        dict set touched $name 1
    }
}

# ----------------------------------------------------------------------------
# Branches: a net that only gains pins keeps its wires, and its new pins join
# a branch net that ends on one segment of them, given as a pin
# ----------------------------------------------------------------------------

set itr   [odb::dbWireShapeItr]
set shape [odb::dbShape]
set branch_layers {Metal2 Metal3 Metal4}
set branch_min_length [expr {2 * [$tech getDbUnitsPerMicron]}]
set branch_segment [dict create]
foreach line [read_lines $env(ECO_BRANCHES)] {
    set name [lindex $line 0]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco route: branch net $name has no wire"
    }
    set branch [odb::dbNet_create $block ${name}__eco_branch]
    set xs {}
    set ys {}
    foreach item [lrange $line 1 end] {
        set colon [string last : $item]
        set inst [$block findInst [string range $item 0 [expr {$colon - 1}]]]
        set iterm [$inst findITerm [string range $item [expr {$colon + 1}] end]]
        if {[$iterm getNet] ne $net} {
            error "eco route: $item is not on $name"
        }
        $iterm disconnect
        $iterm connect $branch
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # The wire segment nearest to the new pins, on a layer above Metal1
    set best {}
    set index 0
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
        # Wire segments only: the router's small patches are left out, as
        # extraction does not read them
        if {![$shape isVia] && [[$shape getTechLayer] getName] in $branch_layers
            && max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) >= $branch_min_length} {
            set dx [expr {max([$shape xMin] - $cx, $cx - [$shape xMax], 0)}]
            set dy [expr {max([$shape yMin] - $cy, $cy - [$shape yMax], 0)}]
            set distance [expr {$dx + $dy}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $index [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]]
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "eco route: branch net $name has no segment on $branch_layers"
    }
    lassign $best distance index layer x0 y0 x1 y1
    dict set branch_segment $name $index
    set bterm [odb::dbBTerm_create $branch ${name}__eco_tap]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    puts "eco route: branch of $name to [llength $xs] pins, from [$layer getName] ([expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]) at [expr {$distance / 1000.0}] um"
}

# ----------------------------------------------------------------------------
# Held nets: their wires become special shapes of the same net
# ----------------------------------------------------------------------------

set held 0
set held_nets {}
set held_branches {}
set shapes 0
foreach net [$block getNets] {
    set key [string map [list "\\" ""] [$net getName]]
    if {[$net isSpecial] || [dict exists $touched $key]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    # A branch net's own shapes go to its branch, so that the router sees
    # them as the branch's and joins the branch to them without a spacing
    # conflict.
    set owner $net
    if {[dict exists $branch_segment $key]} {
        set owner [$block findNet ${key}__eco_branch]
        if {$owner eq "NULL"} {
            error "eco route: no branch net for $key"
        }
        lappend held_branches $owner
    }
    set swire [odb::dbSWire_create $owner ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "eco route: net [$net getName] has a via that is not a technology via"
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "eco route: $held nets held with $shapes shapes"

# ----------------------------------------------------------------------------
# Route of the change's nets
# ----------------------------------------------------------------------------

set routed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco route: touched net $name still has wires"
    }
    incr routed
}
puts "eco route: $routed nets to route"

set_routing_layers -signal $eco_signal_layers
set bottom_layer [lindex [split $eco_signal_layers -] 0]
set top_layer    [lindex [split $eco_signal_layers -] 1]
global_route -guide_file $env(OUT_DIR)/fme_eco_route.guide -verbose
# Antennas must be cured by metal alone, since the change adds no cell.
# Hooks of the layout tool give its router the options for that.
set route_options [list -droute_end_iter $env(ECO_ROUTE_ITERATIONS)]
if {[info exists env(METAL_ROUTE_HOOK)]} {
    source $env(METAL_ROUTE_HOOK)
}
detailed_route -output_drc $env(OUT_DIR)/fme_eco_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 {*}$route_options
set violations [detailed_route_num_drvs]
puts "eco route: router violations $violations"

# The held nets' shapes go, so that the DEF holds the change's wires alone
foreach net [concat $held_nets $held_branches] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach net $held_nets {
    $net clearSpecial
}
# The violations are judged against the used spares outside this session.
write_def $env(OUT_DIR)/fme_eco_route.def
