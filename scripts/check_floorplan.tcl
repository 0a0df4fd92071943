# ============================================================================
# check_floorplan.tcl
# Floorplan, pin, keep-out and scan targets of fme
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists env(FLOW_SETTINGS)]} {
    source $env(FLOW_SETTINGS)
}

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "FAULT $text"
}

read_db $env(IN_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {$value / double($::dbu)} }

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "outline: %.2f x %.2f um, %.4f wide for each unit of height (target %.4f)" [um [$die dx]] [um [$die dy]] $aspect $outline_ratio]
if {abs($aspect - $outline_ratio) > 0.005} {
    fault [format "outline is %.4f wide for each unit of height, not %.4f" $aspect $outline_ratio]
}
if {abs([um [$die dx]] - $die_width) > 0.01 || abs([um [$die dy]] - $die_height) > 0.01} {
    fault "die differs from the settings"
}

# Utilization is a target of the synthesized netlist, so it is held at the
# floorplan, before scan flops and buffers grow the cells.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set util [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization: %.2f%% of %.0f um2" $util [expr {[um [$core dx]] * [um [$core dy]]}]]
set stage $env(CHECK_STAGE)
if {$stage eq "floorplan" && abs($util - $target_util) > 0.5} {
    fault [format "utilization %.2f%% is off the target of %.1f%%" $util $target_util]
}

# ----------------------------------------------------------------------------
# Macro rows and orientation
# ----------------------------------------------------------------------------

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc macro_of {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string first "$wrapper." [$inst getName]] == 0} {
            return $inst
        }
    }
    return ""
}

# The side of the macro that holds its signal pins, from the placed shapes
proc pin_side {inst} {
    set box [$inst getBBox]
    set iterm [$inst findITerm {A_DOUT[0]}]
    set pin [$iterm getBBox]
    set gaps [dict create \
        south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}] \
        west  [expr {[$pin xMin] - [$box xMin]}] east  [expr {[$box xMax] - [$pin xMax]}]]
    lindex [lsort -stride 2 -index 1 -integer $gaps] 0
}

set expected [dict create \
    $row_a_west   {north west 0} $row_a_east   {north east 0} \
    $row_b_west   {south west 1} $row_b_east   {south east 1} \
    $row_org_west {south west 2} $row_org_east {south east 2} \
    $band_east    {south east band}]
set row_y {}
set site [expr {round(0.48 * $dbu)}]
dict for {wrapper target} $expected {
    lassign $target side flush row
    set inst [macro_of $wrapper]
    if {$inst eq ""} {
        fault "no macro under $wrapper"
        continue
    }
    set box [$inst getBBox]
    if {[pin_side $inst] ne $side} {
        fault "$wrapper has its pins on the [pin_side $inst] side, not facing $side"
    }
    if {$flush eq "west" && [$box xMin] != [$core xMin]} {
        fault "$wrapper is not flush with the west core edge"
    }
    if {$flush eq "east" && [$core xMax] - [$box xMax] >= $site} {
        fault "$wrapper is not flush with the east core edge"
    }
    if {$row ne "band"} {
        dict lappend row_y $row [$box yMin]
    }
    puts [format "macro %-9s %-4s at %9.2f %9.2f, pins %s" $wrapper [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [pin_side $inst]]
}
foreach row {0 1 2} {
    if {[llength [lsort -unique [dict get $row_y $row]]] != 1} {
        fault "macros of row $row are not aligned"
    }
}
if {!([lindex [dict get $row_y 0] 0] < [lindex [dict get $row_y 1] 0] && [lindex [dict get $row_y 1] 0] < [lindex [dict get $row_y 2] 0])} {
    fault "macro rows are not in order from south to north"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    } else {
        lappend hard [$blockage getBBox]
    }
}
if {$soft < 4} {
    fault "only $soft soft blockages at the channel mouths"
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set ring [odb::Rect]
    $ring init [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
               [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
    set covered 0
    foreach area $hard {
        if {[$area xMin] <= [$ring xMin] && [$area yMin] <= [$ring yMin] && [$area xMax] >= [$ring xMax] && [$area yMax] >= [$ring yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        fault "[$inst getName] has no hard blockage over its halo"
    }
    foreach row [$block getRows] {
        if {[overlaps $ring [$row getBBox]]} {
            fault "row [$row getName] reaches into the halo of [$inst getName]"
        }
    }
    foreach cell [$block getInsts] {
        if {$stage ne "detailed" || [[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        if {[overlaps $ring [$cell getBBox]]} {
            fault "[$cell getName] is placed in the halo of [$inst getName]"
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set north [concat test_mode scan_en [lrange [bus scan_in 8] 0 6] res_valid res_ready res_last [bus res_data 64] \
                  clk rst_n cmd_valid cmd_ready cmd_last [bus cmd_data 64] [lrange [bus scan_out 8] 0 6]]
set south [concat win_valid win_ready win_last [bus win_data 128] org_valid org_ready org_last [bus org_data 64]]
set west  [concat fab_clk fab_rst_n ft_in_valid [bus ft_in_data 128] {scan_in[7]}]
set east  [concat ft_out_valid [bus ft_out_data 128] {scan_out[7]}]

set pin_layers [dict create north $pin_layer_ns south $pin_layer_ns west $pin_layer_we east $pin_layer_we]
foreach edge {north south west east} {
    set names [set $edge]
    set positions {}
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fault "port $name is missing"
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {$layer ne [dict get $pin_layers $edge]} {
            fault "pin $name is on $layer"
        }
        switch $edge {
            north { set on_edge [expr {[$box yMax] == [$die yMax]}]; lappend positions [expr {([$box xMin] + [$box xMax]) / 2}] }
            south { set on_edge [expr {[$box yMin] == [$die yMin]}]; lappend positions [expr {([$box xMin] + [$box xMax]) / 2}] }
            west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; lappend positions [expr {([$box yMin] + [$box yMax]) / 2}] }
            east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; lappend positions [expr {([$box yMin] + [$box yMax]) / 2}] }
        }
        if {!$on_edge} {
            fault "pin $name is not on the $edge edge"
        }
    }
    if {$positions ne [lsort -integer $positions] || [llength [lsort -unique $positions]] != [llength $positions]} {
        fault "pins on the $edge edge are out of order"
    }
    set centre [expr {([lindex $positions 0] + [lindex $positions end]) / 2.0}]
    set middle [expr {$edge in {north south} ? ([$die xMin] + [$die xMax]) / 2.0 : 0}]
    if {$edge eq "south" && abs($centre - $middle) > $pin_pitch_ns * $dbu} {
        fault "south pins are not centred"
    }
    if {$edge eq "north"} {
        set clk_at [lindex $positions [lsearch -exact $names clk]]
        if {abs($clk_at - $middle) > $pin_pitch_ns * $dbu / 2} {
            fault "clk is [um [expr {$clk_at - $middle}]] um off the centre of the north edge"
        }
        if {abs($centre - $middle) > $pin_pitch_ns * $dbu} {
            fault "north pins are not centred"
        }
    }
}
set all_ports [concat $north $south $west $east]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $all_ports [$bterm getName]] < 0} {
        fault "port [$bterm getName] has no place in the pin order"
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {$signal_layers ne "Metal1-TopMetal1"} {
    fault "signal layers are $signal_layers"
}
set top_level [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fault "supply shape of [$net getName] on [$layer getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fault "wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}
# Supply pins must be TopMetal1 straps.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    fault "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
                    break
                }
            }
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fault "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} { string match sg13g2_sdf* [[$inst getMaster] getName] }
proc is_buffer {inst} { regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] }

# Scan data inputs and output ports that a net reaches through buffers and
# inverters, which repair may put on a scan path
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SCD"} {
            lappend found $inst
        } elseif {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set flops [lmap inst [$block getInsts] { expr {[is_scan_flop $inst] ? $inst : [continue]} }]
if {$stage eq "floorplan"} {
    set scan_chains 0
}
set seen {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set last ""
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fault "chain $chain splits or stops after $length flops: $loads"
            break
        }
        set next [lindex $loads 0]
        if {[string match scan_out* $next]} {
            if {$next ne "scan_out\[$chain\]"} {
                fault "chain $chain ends on $next"
            }
            break
        }
        if {[dict exists $seen $next]} {
            fault "chain $chain loops at [$next getName]"
            break
        }
        dict set seen $next $chain
        dict set domains [clock_port [$next findITerm CLK]] 1
        set last $next
        incr length
        set net [[$next findITerm Q] getNet]
    }
    if {$last ne "" && [regexp $sync_first [$last getName]]} {
        fault "chain $chain ends on the synchronizer stage [$last getName]"
    }
    set want [expr {$chain == $fabric_chain ? $fabric_clock : $core_clock}]
    if {[dict keys $domains] ne [list $want]} {
        fault "chain $chain holds flops of [dict keys $domains], not only $want"
    }
    lappend lengths $length
    puts "scan chain $chain: $length flops on [dict keys $domains]"
}
if {[dict size $seen] != [llength $flops]} {
    fault "[expr {[llength $flops] - [dict size $seen]}] scan flops are on no chain"
}
set core_lengths [lreplace $lengths $fabric_chain $fabric_chain]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fault "core chains differ by more than one flop: $core_lengths"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults]} {
    error "[llength $faults] floorplan or scan faults"
}
puts "floorplan and scan targets met"
