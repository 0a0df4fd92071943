# ============================================================================
# eco1_place.tcl
# ECO 1 placement, clock leaves and scan chains
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

set added  [lmap name [read_lines $env(EDIT_DIR)/added.txt] { $block findInst $name }]
set flops  {}
set gate_of [dict create]
foreach line [read_lines $env(EDIT_DIR)/new_flops.txt] {
    lassign $line name gate
    set inst [$block findInst $name]
    lappend flops $inst
    dict set gate_of $inst $gate
}

# ----------------------------------------------------------------------------
# Clock trees of the gates
# ----------------------------------------------------------------------------

# Leaves are the buffers of a gate's tree that drive registers.
proc tree_leaves {gate} {
    set net [[[$::block findInst $gate] findITerm GCLK] getNet]
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
                && [[$iterm getMTerm] getName] eq "A"} {
                lappend queue [[$inst findITerm X] getNet]
            } else {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [$iterm getInst]
        }
    }
    return $sinks
}

proc centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# A new flop goes to the centre of the registers of its clock gate, and
# each copied gate to the centre of what it connects to, a few rounds over.
set fixed_place [dict create]
foreach flop $flops {
    set registers {}
    foreach leaf [tree_leaves [dict get $gate_of $flop]] {
        lappend registers {*}[sinks $leaf]
    }
    dict set fixed_place $flop [centre $registers]
}

set others [lmap inst $added { expr {$inst in $flops ? [continue] : $inst} }]
set place $fixed_place
foreach inst $others {
    dict set place $inst [lindex [dict values $fixed_place] 0]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $others {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $place $neighbour]} {
                    lappend points [dict get $place $neighbour]
                } else {
                    lappend points [$neighbour getLocation]
                }
            }
        }
        if {[llength $points]} {
            set sum_x 0.0
            set sum_y 0.0
            foreach point $points {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
            }
            dict set place $inst [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Legal places with every other cell locked
# ----------------------------------------------------------------------------

# Fill cells near each new cell are taken out, so that the legalizer finds
# sites there. The rows are filled again at the end of the ECO.
set window_x [expr {round(30.0 * $dbu)}]
set window_y [expr {round(20.0 * $dbu)}]
set removed_fill 0
set fill_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lappend fill_cells $inst
    }
}

proc make_room {point} {
    lassign $point x y
    foreach inst $::fill_cells {
        set box [$inst getBBox]
        if {[$box xMax] > $x - $::window_x && [$box xMin] < $x + $::window_x
            && [$box yMax] > $y - $::window_y && [$box yMin] < $y + $::window_y} {
            set ::fill_cells [lsearch -all -inline -not -exact $::fill_cells $inst]
            odb::dbInst_destroy $inst
            incr ::removed_fill
        }
    }
}

proc legalize {cells targets} {
    set status [dict create]
    foreach inst [$::block getInsts] {
        if {$inst in $cells} continue
        dict set status $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $cells {
        lassign [dict get $targets $inst] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    dict for {inst value} $status {
        $inst setPlacementStatus $value
    }
    set worst 0
    foreach inst $cells {
        set moved [distance [$inst getLocation] [dict get $targets $inst]]
        if {$moved > 20 * $::dbu} {
            puts "eco place: [$inst getName] from [dict get $targets $inst] to [$inst getLocation]"
        }
        set worst [expr {max($worst, $moved)}]
    }
    puts [format "eco place: %d cells placed, largest move from target %.1f um" [llength $cells] [expr {$worst / double($::dbu)}]]
}

# The placement rectangle of a cell is its lower left corner.
foreach inst $added {
    make_room [dict get $place $inst]
}
puts "eco place: $removed_fill fill cells taken out for the new cells"
legalize $added $place

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A new flop joins the nearest leaf of its gate's tree that drives fewer
# than the fanout limit, within reach. Where none is, the flops of that
# gate share a new leaf buffer, driven from the branch above the nearest
# leaf, so that it sits at the leaves' depth.
set leaf_reach [expr {round(60.0 * $dbu)}]
set max_sinks  8
set pending    [dict create]
foreach flop $flops {
    set gate [dict get $gate_of $flop]
    set best ""
    set best_distance 0
    set nearest ""
    set nearest_distance 0
    foreach leaf [tree_leaves $gate] {
        set buffer [[$leaf getFirstOutput] getInst]
        set far [distance [$buffer getLocation] [$flop getLocation]]
        if {$nearest eq "" || $far < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $far
        }
        if {[llength [sinks $leaf]] >= $max_sinks || $far > $leaf_reach} continue
        if {$best eq "" || $far < $best_distance} {
            set best $leaf
            set best_distance $far
        }
    }
    if {$best ne ""} {
        [$flop findITerm CLK] connect $best
        puts [format "eco clock: %s on %s, %.1f um" [$flop getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    } else {
        dict lappend pending $gate [list $flop $nearest]
    }
}

set leaf_buffers {}
set leaf_targets [dict create]
set leaf_count 0
dict for {gate entries} $pending {
    set members [lmap entry $entries { lindex $entry 0 }]
    set nearest [lindex $entries 0 1]
    set model   [[$nearest getFirstOutput] getInst]
    set branch  [[$model findITerm A] getNet]
    if {[llength [sinks $branch]] >= $max_sinks} {
        error "branch [$branch getName] above [$nearest getName] has no room for a leaf"
    }
    set name   [format "eco1_clkbuf_%d" [incr leaf_count]]
    set buffer [odb::dbInst_create $block [$model getMaster] $name]
    set net    [odb::dbNet_create $block [format "eco1_clknet_%d" $leaf_count]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $net
    foreach member $members {
        [$member findITerm CLK] connect $net
    }
    lappend leaf_buffers $buffer
    dict set leaf_targets $buffer [centre $members]
    puts "eco clock: $name on [$branch getName] for [join [lmap member $members { $member getName }] {, }]"
}
if {[llength $leaf_buffers]} {
    foreach buffer $leaf_buffers {
        make_room [dict get $leaf_targets $buffer]
    }
    legalize $leaf_buffers $leaf_targets
}
set file [open $env(OUT_DIR)/leaf_buffers.txt w]
puts $file [join [lmap buffer $leaf_buffers { $buffer getName }] \n]
close $file

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is traced from its scan input to each flop's scan input,
# through buffers, delay cells and the inverter pairs of timing repair.
proc scan_next {net} {
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set cell [[$inst getMaster] getName]
            if {$pin eq "SCD" && !$inverted} {
                return $inst
            }
            if {$pin ne "A"} continue
            if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
                set out [[$inst findITerm X] getNet]
                set flip $inverted
            } elseif {[regexp {^sg13g2_inv_} $cell]} {
                set out [[$inst findITerm Y] getNet]
                set flip [expr {!$inverted}]
            } else {
                continue
            }
            if {$out ne "NULL" && $out ni $seen} {
                lappend queue [list $out $flip]
            }
        }
    }
    return ""
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set flop  [scan_next [$bterm getNet]]
    set order {}
    while {$flop ne ""} {
        lappend order $flop
        set flop [scan_next [[$flop findITerm Q] getNet]]
    }
    lappend chains $order
    puts "eco scan: chain $chain holds [llength $order] flops"
}

# The new flops go to the seven core chains so that these end within one
# flop of each other: the shortest chains are filled first.
set core_chains [expr {$scan_chains - 1}]
set total [llength $flops]
foreach order [lrange $chains 0 [expr {$core_chains - 1}]] {
    incr total [llength $order]
}
set extra   [expr {$total % $core_chains}]
set quota {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend quota [expr {$total / $core_chains - [llength [lindex $chains $chain]]}]
}
# The chains that are longest now keep the flop more, where the total
# leaves one over.
set ranked {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend ranked [list $chain [llength [lindex $chains $chain]]]
}
foreach item [lsort -integer -decreasing -index 1 $ranked] {
    if {$extra == 0} break
    set chain [lindex $item 0]
    lset quota $chain [expr {[lindex $quota $chain] + 1}]
    incr extra -1
}
puts "eco scan: new flops per core chain: $quota"

# Each new flop is put ahead of the nearest flop of a chain with room. The
# closest pair of all is joined first, and no flop takes two new ones.
set used {}
set remaining $flops
while {[llength $remaining]} {
    set best ""
    foreach flop $remaining {
        for {set chain 0} {$chain < $core_chains} {incr chain} {
            if {[lindex $quota $chain] <= 0} continue
            foreach member [lindex $chains $chain] {
                if {$member in $used} continue
                set cost [distance [$member getLocation] [$flop getLocation]]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $flop $chain $member]
                }
            }
        }
    }
    if {$best eq ""} {
        error "[llength $remaining] new flops found no place in a chain"
    }
    lassign $best cost flop chain next
    set scan_input [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$flop findITerm SCD] connect $scan_input
    [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
    lset quota $chain [expr {[lindex $quota $chain] - 1}]
    set remaining [lsearch -all -inline -not -exact $remaining $flop]
    lappend used $next
    puts [format "eco scan: %s ahead of %s in chain %d, %.1f um" [$flop getName] [$next getName] $chain [expr {$cost / double($dbu)}]]
}

puts "eco place: $removed_fill fill cells taken out"
write_db $env(OUT_DIR)/fme_place.odb
