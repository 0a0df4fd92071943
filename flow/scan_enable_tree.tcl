# ============================================================================
# scan_enable_tree.tcl
# Buffer trees of the scan enable and test mode ports
# ============================================================================

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Macros with their halos, channel mouths and register fences
lassign [box_um [$block getCoreArea]] core_llx core_lly core_urx core_ury
set tree_keepouts {}
foreach blockage [$block getBlockages] {
    lappend tree_keepouts [box_um [$blockage getBBox]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend tree_keepouts [box_um $box]
    }
}

proc blocked {x y} {
    global core_llx core_lly core_urx core_ury tree_keepouts
    if {$x < $core_llx || $x > $core_urx || $y < $core_lly || $y > $core_ury} {
        return 1
    }
    foreach box $tree_keepouts {
        lassign $box llx lly urx ury
        if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
            return 1
        }
    }
    return 0
}

# A point in a keep-out goes to the nearest free point just past one of its
# edges, or else to the nearest of its loads.
proc free_point {x y loads} {
    global tree_keepouts
    if {![blocked $x $y]} {
        return [list $x $y]
    }
    set step 2.0
    set best {}
    foreach box $tree_keepouts {
        lassign $box llx lly urx ury
        if {!($x > $llx && $x < $urx && $y > $lly && $y < $ury)} continue
        foreach point [list [list [expr {$llx - $step}] $y] [list [expr {$urx + $step}] $y] \
                [list $x [expr {$lly - $step}]] [list $x [expr {$ury + $step}]]] {
            if {[blocked {*}$point]} continue
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance {*}$point]
            }
        }
    }
    foreach load $loads {
        lassign $load load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $load_x $load_y]
        }
    }
    lrange $best 1 2
}

# ----------------------------------------------------------------------------
# Loads and cells
# ----------------------------------------------------------------------------

set pin_caps [dict create]
proc pin_cap {iterm} {
    global pin_caps
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $pin_caps $key]} {
        dict set pin_caps $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    dict get $pin_caps $key
}

# Wire capacitance of the placement estimate, in pF per um
set wire_cap [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]

# The wire is taken as a star from the driver to each load, which overstates
# a routed net, so that the cell errs large.
proc net_load {x y loads} {
    global wire_cap
    set load 0.0
    foreach item $loads {
        lassign $item load_x load_y iterm
        set load [expr {$load + [pin_cap $iterm] + $wire_cap * (abs($load_x - $x) + abs($load_y - $y))}]
    }
    return $load
}

proc cell_for_load {load} {
    global scan_tree_cells
    foreach {cell limit} $scan_tree_cells {
        if {$load <= $limit} {
            return $cell
        }
    }
    return $cell
}

# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------

# Recursive bisection across the longer side of the loads' box, until a
# group has no more loads than the group size and, unless it has two, spans
# no more than the span. Each half takes a whole number of groups, so that
# the groups differ by one load at most.
proc bisect_groups {items} {
    global scan_tree_group scan_tree_span
    set count [llength $items]
    set xs [lsort -real [lmap item $items { lindex $item 0 }]]
    set ys [lsort -real [lmap item $items { lindex $item 1 }]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set groups [expr {($count + $scan_tree_group - 1) / $scan_tree_group}]
    if {$groups == 1 && $count > 2 && $width + $height > $scan_tree_span} {
        set groups 2
    }
    if {$groups == 1} {
        return [list $items]
    }
    set first [expr {round(double($count) * ($groups / 2) / $groups)}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    concat [bisect_groups [lrange $sorted 0 [expr {$first - 1}]]] \
        [bisect_groups [lrange $sorted $first end]]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

proc place_buffer {name cell x y} {
    global block dbu
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
        [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Nets are named apart from their buffers. The sign-off's parasitics reader
# takes NAME:N for a pin of an instance NAME where one exists, and it dropped
# the wires of every tree net that shared its buffer's name.
proc drive {inst net_name loads} {
    global block
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm X] connect $net
    foreach item $loads {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}

set tree_insts [dict create]
set tree_nets  [dict create]

foreach port $scan_tree_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan enable tree: no port $port or no net on it"
    }
    set port_net [$bterm getNet]

    # An input buffer that port buffering put at the pin is kept, and the
    # tree hangs from it.
    set net $port_net
    set feed ""
    while 1 {
        set inputs [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} break
        set inst [[lindex $inputs 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set feed $inst
        set net [[$feed findITerm X] getNet]
    }

    # Clock gates among the sinks are moved now to the centre of the
    # registers that they clock, where the clock tree stage puts them. Left
    # where placement put them, one leaf of test_mode spanned 1.7 mm after
    # that move and read 1.43 ns. Taken at the centre but not moved, they
    # drew their leaves' buffers about 300 um away in placement improvement.
    foreach iterm [$net getITerms] {
        set gated [[$iterm getInst] findITerm GCLK]
        if {![$iterm isInputSignal] || $gated eq "NULL" || [$gated getNet] eq "NULL"} continue
        set registers [lmap pin [[$gated getNet] getITerms] {
            expr {[$pin isInputSignal] && [[[$pin getInst] getMaster] isSequential] ? [$pin getInst] : [continue]}
        }]
        if {[llength $registers] == 0} continue
        set sum_x 0
        set sum_y 0
        foreach register $registers {
            lassign [$register getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        [$iterm getInst] setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    }

    # Sinks at their cells' centres
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [box_um [[$iterm getInst] getBBox]] llx lly urx ury
        lappend items [list [expr {($llx + $urx) / 2.0}] [expr {($lly + $ury) / 2.0}] $iterm]
    }
    if {[llength $items] == 0} {
        error "scan enable tree: $port has no loads"
    }
    set sink_count [llength $items]

    # Levels from the sinks up, until one buffer drives the rest
    set level 0
    while 1 {
        incr level
        set groups [bisect_groups $items]
        set next {}
        set index 0
        foreach group $groups {
            set x 0.0
            set y 0.0
            foreach item $group {
                set x [expr {$x + [lindex $item 0]}]
                set y [expr {$y + [lindex $item 1]}]
            }
            lassign [free_point [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] $group] x y
            set inst [place_buffer ${port}_buf_l${level}_$index [cell_for_load [net_load $x $y $group]] $x $y]
            dict lappend tree_insts $port $inst
            dict lappend tree_nets $port [drive $inst ${port}_tree_l${level}_$index $group]
            lappend next [list $x $y [$inst findITerm A]]
            incr index
        }
        set items $next
        if {[llength $groups] == 1} break
    }
    lassign [lindex $items 0] root_x root_y root_input

    # Port buffer at the pin, so that the port sees one load and the long
    # wire to the root is driven from inside
    if {$feed eq ""} {
        lassign [box_um [$bterm getBBox]] llx lly urx ury
        set x [expr {min(max(($llx + $urx) / 2.0, $core_llx + 2.0), $core_urx - 2.0)}]
        set y [expr {min(max(($lly + $ury) / 2.0, $core_lly + 2.0), $core_ury - 2.0)}]
        set feed [place_buffer ${port}_buf_port sg13g2_buf_2 $x $y]
        [$feed findITerm A] connect $port_net
        set net [drive $feed ${port}_tree_port {}]
    }
    $root_input connect $net
    lassign [box_um [$feed getBBox]] llx lly urx ury
    set feed_load [net_load [expr {($llx + $urx) / 2.0}] [expr {($lly + $ury) / 2.0}] [list [list $root_x $root_y $root_input]]]
    replace_cell [$feed getName] [cell_for_load $feed_load]
    dict lappend tree_insts $port $feed
    dict lappend tree_nets $port $net $port_net

    puts "scan enable tree $port: $sink_count sinks, $level levels and a port buffer"
}

# ----------------------------------------------------------------------------
# Check and size on the placement estimate
# ----------------------------------------------------------------------------

# The ports are held constant in the functional mode, which leaves their nets
# without slews, so they are freed for the check and held again after it.
set held [dict create]
foreach port $scan_tree_ports {
    dict set held $port [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    unset_case_analysis [get_ports $port]
}

proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        foreach edge {rise fall} {
            set worst [expr {max($worst, [get_property $pin slew_max_$edge])}]
        }
    }
    return $worst
}

set cell_order [dict keys $scan_tree_cells]
foreach pass {size report} {
    estimate_parasitics -placement
    dict for {port insts} $tree_insts {
        set resized 0
        set worst_sink 0.0
        set worst_inner 0.0
        set counts [dict create]
        foreach inst $insts {
            set slew [load_slew [[$inst findITerm X] getNet]]
            set cell [[$inst getMaster] getName]
            set larger [lindex $cell_order [expr {[lsearch $cell_order $cell] + 1}]]
            if {$pass eq "size" && $slew > $scan_tree_slew && $larger ne ""} {
                replace_cell [$inst getName] $larger
                incr resized
            }
            if {[string match ${port}_buf_l1_* [$inst getName]]} {
                set worst_sink [expr {max($worst_sink, $slew)}]
            } else {
                set worst_inner [expr {max($worst_inner, $slew)}]
            }
            dict incr counts [[$inst getMaster] getName]
        }
        if {$pass eq "size"} {
            puts "scan enable tree $port: $resized buffers sized up"
        } else {
            puts [format "scan enable tree %s: %d buffers (%s), worst slew %.3f ns at the sinks and %.3f ns inside" \
                $port [llength $insts] [join [lmap {cell count} $counts {string cat $cell " " $count}] {, }] \
                $worst_sink $worst_inner]
        }
    }
}

dict for {port value} $held {
    if {$value in {0 1}} {
        set_case_analysis $value [get_ports $port]
    }
}

# Later repair and sizing leave the trees as built.
dict for {port insts} $tree_insts {
    foreach inst $insts {
        $inst setDoNotTouch 1
    }
}
dict for {port nets} $tree_nets {
    foreach net $nets {
        $net setDoNotTouch 1
    }
}
