# ============================================================================
# spares.tcl
# Spare cell clusters after global placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set core [box_um [$block getCoreArea]]
lassign $core core_llx core_lly core_urx core_ury
set site_width 0.48
set row_height 3.78

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Hard blockages hold the macros with their halos, soft ones the channel
# mouths, and the fences belong to the capture and feedthrough registers.
set keepouts {}
foreach blockage [$block getBlockages] {
    lappend keepouts [box_um [$blockage getBBox]]
}
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [box_um $box]
        lappend fences [list [$region getName] [box_um $box]]
    }
}

proc inside {x y box} {
    lassign $box llx lly urx ury
    expr {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury}
}

proc overlaps {a b} {
    lassign $a allx ally aurx aury
    lassign $b bllx blly burx bury
    expr {$allx < $burx && $bllx < $aurx && $ally < $bury && $blly < $aury}
}

# ----------------------------------------------------------------------------
# Cluster footprint
# ----------------------------------------------------------------------------

# Cells of a cluster, with the ties that its inputs need
set members {}
set low_pins 0
set high_pins 0
foreach {kind count cell} $spare_cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "no cell $cell"
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            incr inputs
        }
    }
    # A flop's only tied input is D
    if {[$master isSequential]} {
        set inputs 1
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list $kind$index $master]
        if {$kind in $spare_tie_high} {
            incr high_pins $inputs
        } else {
            incr low_pins $inputs
        }
    }
}

# Clock gate of the cluster's flops, its enable on a tie-low
set spare_gate_cell sg13g2_slgcp_1
lappend members [list gate0 [[ord::get_db] findMaster $spare_gate_cell]]
incr low_pins

set low_ties  [expr {($low_pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set high_ties [expr {($high_pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $low_ties} {incr index} {
    lappend members [list tielo$index [[ord::get_db] findMaster sg13g2_tielo]]
}
for {set index 0} {$index < $high_ties} {incr index} {
    lappend members [list tiehi$index [[ord::get_db] findMaster sg13g2_tiehi]]
}
puts "cluster: [llength $members] cells, $low_pins pins tied low on $low_ties ties, $high_pins high on $high_ties"

# Rows of at most 26 um, widest cells first, so that a cluster takes about
# 26 x 15 um before legalizing
set row_limit 26.0
set rows {}
set widths {}
foreach member [lsort -decreasing -real -index 2 [lmap member $members {
    list {*}$member [um [[lindex $member 1] getWidth]]
}]] {
    lassign $member name master width
    set placed 0
    for {set row 0} {$row < [llength $rows]} {incr row} {
        if {[lindex $widths $row] + $width <= $row_limit} {
            lset rows $row [concat [lindex $rows $row] [list [list $name $master]]]
            lset widths $row [expr {[lindex $widths $row] + $width}]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend rows [list [list $name $master]]
        lappend widths $width
    }
}
set half_width  [expr {$row_limit / 2.0 + 2.0}]
set half_height [expr {[llength $rows] * $row_height / 2.0 + 2.0}]

# ----------------------------------------------------------------------------
# Control area
# ----------------------------------------------------------------------------

# Each control unit's area is the box of the central 90% of its registers
# after global placement, unless the settings hold it.
proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

set control {}
foreach unit $spare_control_units {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string first "$unit." [$inst getName]] != 0 || ![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] x y
        lappend xs [um $x]
        lappend ys [um $y]
    }
    if {[llength $xs] < 10} {
        error "unit $unit has [llength $xs] registers"
    }
    set box [list [percentile $xs 0.05] [percentile $ys 0.05] [percentile $xs 0.95] [percentile $ys 0.95]]
    puts [format "control unit %-16s %5d registers in {%.0f %.0f %.0f %.0f}" $unit [llength $xs] {*}$box]
    if {[dict exists $spare_control_boxes $unit]} {
        set box [dict get $spare_control_boxes $unit]
        puts [format "control unit %-16s area held at {%.0f %.0f %.0f %.0f}" $unit {*}$box]
    }
    lappend control $box
}

proc in_control {x y} {
    global control
    foreach box $control {
        if {[inside $x $y $box]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Each grid divides the core evenly at the pitch nearest the one set.
proc grid {pitch} {
    global core_llx core_lly core_urx core_ury
    set columns [expr {max(1, round(($core_urx - $core_llx) / $pitch))}]
    set lines   [expr {max(1, round(($core_ury - $core_lly) / $pitch))}]
    set step_x  [expr {($core_urx - $core_llx) / $columns}]
    set step_y  [expr {($core_ury - $core_lly) / $lines}]
    set points {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$core_llx + ($column + 0.5) * $step_x}] [expr {$core_lly + ($line + 0.5) * $step_y}]]
        }
    }
    list $step_x $step_y $points
}

lassign [grid $spare_pitch_control] fine_x fine_y fine_points
lassign [grid $spare_pitch] coarse_x coarse_y coarse_points
puts [format "grids: %.1f x %.1f um over the control units, %.1f x %.1f um elsewhere" $fine_x $fine_y $coarse_x $coarse_y]

set points {}
foreach point $fine_points {
    if {[in_control {*}$point]} {
        lappend points $point
    }
}
set fine_count [llength $points]

# A coarse point gives way only to a fine one within the fine pitch, so that
# no gap opens where the grids meet.
foreach point $coarse_points {
    lassign $point x y
    set covered 0
    foreach fine [lrange $points 0 [expr {$fine_count - 1}]] {
        lassign $fine other_x other_y
        if {hypot($x - $other_x, $y - $other_y) < $spare_pitch_control} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend points $point
    }
}

# A point in a macro, its halo, a mouth or a fence, or too near the core's
# edge, moves to the nearest place where the whole cluster fits, up to
# about half a pitch away, and is dropped where there is none.
proc fits {x y} {
    global keepouts half_width half_height core_llx core_lly core_urx core_ury
    set box [list [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] [expr {$y + $half_height}]]
    if {[lindex $box 0] < $core_llx || [lindex $box 1] < $core_lly || [lindex $box 2] > $core_urx || [lindex $box 3] > $core_ury} {
        return 0
    }
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} {
            return 0
        }
    }
    return 1
}

proc nearest_fit {x y} {
    if {[fits $x $y]} {
        return [list $x $y]
    }
    for {set radius 5.0} {$radius <= 100.0} {set radius [expr {$radius + 5.0}]} {
        for {set step 0} {$step < 32} {incr step} {
            set angle [expr {$step * 3.14159265358979 / 16.0}]
            set trial_x [expr {$x + $radius * cos($angle)}]
            set trial_y [expr {$y + $radius * sin($angle)}]
            if {[fits $trial_x $trial_y]} {
                return [list $trial_x $trial_y]
            }
        }
    }
    return {}
}

set centres {}
set dropped 0
set moved 0
foreach point $points {
    lassign $point x y
    set place [nearest_fit $x $y]
    if {$place eq ""} {
        puts [format "grid point %.0f %.0f dropped: no room within 100 um" $x $y]
        incr dropped
        continue
    }
    if {$place ne $point} {
        puts [format "grid point %.0f %.0f moved to %.0f %.0f" $x $y {*}$place]
        incr moved
    }
    lappend centres $place
}

# Clusters numbered south to north, west to east
set centres [lsort -real -index 0 $centres]
set centres [lsort -real -index 1 $centres]
puts "grid points: $fine_count fine and [expr {[llength $points] - $fine_count}] coarse, $moved moved out of keep-outs, $dropped dropped"

# ----------------------------------------------------------------------------
# Nets that the spare flops join
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# The synchronized reset of a domain is the root most of its registers'
# reset pins lead back to, through buffers.
proc reset_root {prefix} {
    global block
    set counts [dict create]
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0} continue
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq "NULL" || $driver eq "NULL" || [string match *tie* [[[$driver getInst] getMaster] getName]]} continue
        dict incr counts [$net getName]
    }
    set best ""
    dict for {name count} $counts {
        if {$best eq "" || $count > [dict get $counts $best]} {
            set best $name
        }
    }
    if {$best eq ""} {
        error "no synchronized reset under $prefix"
    }
    puts "reset of $prefix: $best ([dict get $counts $best] registers)"
    $block findNet $best
}

proc port_net {name} {
    global block
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} {
        error "port $name has no net"
    }
    return $net
}

set core_reset   [reset_root u_engine.]
set fabric_reset [reset_root u_feedthrough.]
set scan_enable  [port_net scan_en]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

proc snap {value origin step} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

proc add_cluster {name x y clock reset} {
    global block dbu rows row_limit row_height site_width core_llx core_lly
    global spare_tie_high spare_tie_fanout scan_enable

    # Cells, row by row, centred on the point
    set top [expr {$y + [llength $rows] * $row_height / 2.0}]
    set created [dict create]
    set line 0
    foreach row $rows {
        set cell_x [expr {$x - $row_limit / 2.0}]
        set cell_y [expr {$top - ($line + 1) * $row_height}]
        foreach member $row {
            lassign $member kind master
            set inst [odb::dbInst_create $block $master spare_${name}_$kind]
            $inst setLocation [expr {round([snap $cell_x $core_llx $site_width] * $dbu)}] \
                [expr {round([snap $cell_y $core_lly $row_height] * $dbu)}]
            $inst setPlacementStatus PLACED
            dict set created $kind $inst
            set cell_x [expr {$cell_x + [$master getWidth] / double($dbu)}]
        }
        incr line
    }

    # Tie nets
    set tie_nets {low {} high {}}
    dict for {kind inst} $created {
        if {[regexp {^tie(lo|hi)(\d+)$} $kind -> level index]} {
            set side [expr {$level eq "lo" ? "low" : "high"}]
            set net [odb::dbNet_create $block spare_${name}_$level$index]
            [$inst findITerm [expr {$level eq "lo" ? "L_LO" : "L_HI"}]] connect $net
            dict lappend tie_nets $side $net
        }
    }
    set loads {low 0 high 0}

    # Gated clock of the flops
    set gate [dict get $created gate0]
    set gated_clock [odb::dbNet_create $block spare_${name}_gclk]
    [$gate findITerm CLK] connect $clock
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm GCLK] connect $gated_clock

    # Inputs on the ties, outputs open; flops on the gated clock, reset and
    # scan enable of their domain
    foreach kind [lsort -dictionary [dict keys $created]] {
        if {[string match tie* $kind]} continue
        set inst [dict get $created $kind]
        set side [expr {[regsub {\d+$} $kind {}] in $spare_tie_high ? "high" : "low"}]
        if {$kind eq "gate0"} {
            set tied [list [$inst findITerm GATE]]
        } elseif {[[$inst getMaster] isSequential]} {
            set tied [list [$inst findITerm D]]
            [$inst findITerm CLK] connect $gated_clock
            [$inst findITerm RESET_B] connect $reset
            [$inst findITerm SCE] connect $scan_enable
        } else {
            set tied [lmap pin [$inst getITerms] {
                expr {[$pin isInputSignal] ? $pin : [continue]}
            }]
        }
        foreach pin $tied {
            set count [dict get $loads $side]
            $pin connect [lindex [dict get $tie_nets $side] [expr {$count / $spare_tie_fanout}]]
            dict incr loads $side
        }
    }

    # Repair and sizing leave the gates and ties alone. The flops stay free,
    # because the clock tree builder must reach them. The clock gate stays
    # free too: marked dont_touch, it was still reached, but the tree of clk
    # took 254 more buffers.
    dict for {kind inst} $created {
        if {$kind ne "gate0" && ![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    expr {[dict size $created] - 1}
}

set spare_count 0
set index 0
foreach centre $centres {
    incr spare_count [add_cluster [format c%03d $index] {*}$centre [port_net $core_clock] $core_reset]
    incr index
}

# One cluster beside each feedthrough stage, east of its fence, on the
# fabric clock
foreach fence $fences {
    lassign $fence name box
    if {![regexp {^feed_stage(\d+)$} $name -> stage]} continue
    lassign $box llx lly urx ury
    set place [nearest_fit [expr {$urx + $half_width + 1.0}] [expr {($lly + $ury) / 2.0}]]
    if {$place eq ""} {
        error "no room beside $name"
    }
    incr spare_count [add_cluster ft$stage {*}$place [port_net $fabric_clock] $fabric_reset]
    incr index
    puts [format "cluster ft%s beside %s at %.1f %.1f" $stage $name {*}$place]
}
puts "spare clusters: $index, spare cells: $spare_count, clock gates: $index"

global_connect

write_db  $env(OUT_DIR)/fme_spares.odb
write_def $env(OUT_DIR)/fme_spares.def
