# ============================================================================
# cts.tcl
# Clock trees, early SRAM branch and timing repair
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

define_corners slow fast
foreach lib $env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

read_db $env(IN_DB)
set_mode func
read_sdc $env(FUNC_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
file mkdir $env(OUT_DIR)

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Places on the floorplan
# ----------------------------------------------------------------------------

proc macro_under {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string first "$wrapper." [$inst getName]] == 0} {
            return $inst
        }
    }
    error "no macro under $wrapper"
}

proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

set core     [$block getCoreArea]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set band_lly [microns [[[macro_under $row_b_west] getBBox] yMax]]
set band_ury [microns [[[macro_under $row_org_west] getBBox] yMin]]
set centre_y [expr {($band_lly + $band_ury) / 2}]

set srams {}
foreach wrapper [list $row_a_west $row_a_east $row_b_west $row_b_east $row_org_west $row_org_east $band_east] {
    lappend srams [macro_under $wrapper]
}

# ----------------------------------------------------------------------------
# Core clock root
# ----------------------------------------------------------------------------

# The pin is on the north edge, so the root buffer is put at the centre of
# the datapath band by hand. The tree is then built below it.
set root_cell  sg13g2_buf_16
set root_inst  [insert_buffer -buffer_cell $root_cell -net $core_clock \
                    -location [list $centre_x $centre_y] -buffer_name clk_root -net_name clk_root]
set root_inst  [$block findInst [get_full_name $root_inst]]

# The SRAM clock pins leave the register tree and get a branch of their own
# after it is built.
set sram_net [odb::dbNet_create $block sram_clk]
foreach macro $srams {
    set pin [$macro findITerm A_CLK]
    $pin disconnect
    $pin connect $sram_net
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A clock gate has one strength and drives the root of its tree alone.
# Placed by its enable logic, each store gate of the former sat 110 to 146 um
# from its registers, and the wire to its root put the gate's output at
# 0.202 ns at the slow corner, over the clock-path limit. Each gate is moved
# to the centre of the registers that it clocks before the trees are built,
# and its enable, a data path, takes the longer wire.
set gates_moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin [$gated getITerms] {
        set register [$pin getInst]
        if {[$pin isOutputSignal] || ![[$register getMaster] isSequential]} continue
        lassign [$register getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr gates_moved
}
puts "clock gates moved to their registers: $gates_moved"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The kit limits every output to a fanout of 8, clock cells included.
set leaf_fanout 8
set max_skew    0.15

# The roots of the gated trees hang on a single-strength clock gate, which
# drove a 16x root buffer at 0.25 ns of slew, so the tree roots are 8x.
set tree_root_cell sg13g2_buf_8
clock_tree_synthesis -root_buf $tree_root_cell -sink_clustering_size $leaf_fanout \
    -max_skew $max_skew -apply_ndr half

# Clock buffers join no fence, so the leaves of the capture and feedthrough
# registers would stay outside their fences with long wires to the clock
# pins. Each leaf joins the fence of the registers it drives.
set joined 0
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        foreach pin [[$clock_pin getNet] getITerms] {
            set leaf [$pin getInst]
            if {[$pin isOutputSignal] && [$leaf getGroup] eq "NULL" && ![[$leaf getMaster] isSequential]} {
                $group addInst $leaf
                incr joined
            }
        }
    }
}
puts "clock leaves joined to fences: $joined"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------

# Slew repair at placement strings the synchronized resets through chains of
# up to 19 buffers, which miss recovery once wires are routed. Each reset
# net that drives more than 64 pins loses its buffers and gets a balanced
# tree from the clock tree builder. None of these nets is a clock to the
# timer, so their paths stay data paths.
# A spare buffer's output is open, so the walks below stop at it.
proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# The first driver of a reset pin that is not a buffer
proc reset_driver {iterm} {
    while 1 {
        if {[$iterm getNet] eq "NULL"} {
            return {}
        }
        set driver {}
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $driver
        }
        set iterm [[$driver getInst] findITerm A]
    }
}

proc tree_buffers {net} {
    set found {}
    set loads 0
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend found [$inst getName]
                lappend queue [[$inst findITerm X] getNet]
            } else {
                incr loads
            }
        }
    }
    list $found $loads
}

set reset_fanout 64
set reset_drivers {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set driver [reset_driver $pin]
        if {$driver ne ""} {
            lappend reset_drivers $driver
        }
    }
}

# Removing the buffers can merge the root net into another, so the net is
# looked up again from its driver afterwards.
set reset_nets {}
foreach driver [lsort -unique $reset_drivers] {
    lassign [tree_buffers [$driver getNet]] buffers loads
    if {$loads > $reset_fanout} {
        puts "reset tree [[$driver getInst] getName]: $loads loads, [llength $buffers] buffers removed"
        if {[llength $buffers]} {
            remove_buffers $buffers
        }
        lappend reset_nets [[$driver getNet] getName]
    }
}
estimate_parasitics -placement
if {[llength $reset_nets]} {
    clock_tree_synthesis -clk_nets $reset_nets -sink_clustering_size $leaf_fanout
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early SRAM branch
# ----------------------------------------------------------------------------

proc add_clock_buffer {name cell x y input_net} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}

# Each leaf sits just outside the halo in front of its macro's clock pin,
# inside the capture fence there, which it joins so that legalizing keeps it.
proc leaf_place {macro halo} {
    set box [$macro getBBox]
    lassign [[$macro findITerm A_CLK] getAvgXY] found x y
    if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
        set y [expr {[microns [$box yMax]] + $halo + 2.0}]
    } else {
        set y [expr {[microns [$box yMin]] - $halo - 2.0}]
    }
    list [microns $x] $y
}

# The trunk shares the root buffer's input, which saves a stage ahead of
# the register tree.
set root_in   [[$root_inst findITerm A] getNet]
set channel_y [expr {([microns [[[macro_under $row_a_west] getBBox] yMax]] + [microns [[[macro_under $row_b_west] getBBox] yMin]]) / 2}]
set north_y   [expr {$band_ury - $macro_halo - 2.0}]

set trunk [add_clock_buffer sram_clk_trunk sg13g2_buf_16 $centre_x [expr {$centre_y + 4.0}] $root_in]
set south [add_clock_buffer sram_clk_south sg13g2_buf_16 $centre_x $channel_y $trunk]
set north [add_clock_buffer sram_clk_north sg13g2_buf_16 $centre_x $north_y $trunk]

set sram_hub [dict create \
    $row_a_west $south $row_a_east $south $row_b_west $south $row_b_east $south \
    $row_org_west $north $row_org_east $north $band_east $trunk]
foreach wrapper [dict keys $sram_hub] {
    set macro [macro_under $wrapper]
    set leaf [add_clock_buffer sram_clk_$wrapper sg13g2_buf_8 {*}[leaf_place $macro $macro_halo] [dict get $sram_hub $wrapper]]
    set fence [$block findGroup capture_$wrapper]
    if {$fence ne "NULL"} {
        $fence addInst [$block findInst sram_clk_$wrapper]
    }
    set pin [$macro findITerm A_CLK]
    $pin disconnect
    $pin connect $leaf
}
odb::dbNet_destroy $sram_net
estimate_parasitics -placement

# Mean arrival at the registers of clk, and the latest SRAM clock pin
proc clock_arrivals {clock srams} {
    set sum 0.0
    set count 0
    # The spare flops' gates are tied off, so no clock reaches them here.
    foreach pin [get_pins -hierarchical */CLK] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_property $pin is_register_clock] && [get_name $clocks] eq $clock} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    set latest 0.0
    foreach macro $srams {
        set arrival [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
    }
    list [expr {$sum / $count}] $latest $count
}

# Delay cells go in front of the trunk while the branch runs more than
# 0.1 ns ahead of its aim. A branch that comes late is left for the report.
set sram_advance 0.50
set delay_cell   sg13g2_dlygate4sd1_1
set delay_count  0
while 1 {
    lassign [clock_arrivals $core_clock $srams] register_mean sram_latest register_count
    set advance [expr {$register_mean - $sram_latest}]
    puts [format "sram branch: %d registers at %.3f ns mean, srams at %.3f ns, %.3f ns ahead" \
        $register_count $register_mean $sram_latest $advance]
    if {$advance < $sram_advance + 0.1 || $delay_count >= 4} {
        break
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins sram_clk_trunk/A] \
        -location [list $centre_x [expr {$centre_y + 8.0 + 4.0 * $delay_count}]] \
        -buffer_name sram_clk_delay -net_name sram_clk_delay
    incr delay_count
    estimate_parasitics -placement
}

# The band's SRAM hangs on the trunk itself and came 0.2 ns ahead of the
# others, past the advance that the specification allows. A leaf that runs
# more than 0.1 ns ahead of the latest SRAM gets delay cells in front of it.
foreach wrapper [dict keys $sram_hub] {
    set pin [get_pins [[macro_under $wrapper] getName]/A_CLK]
    set leaf_count 0
    while {$leaf_count < 4} {
        lassign [clock_arrivals $core_clock $srams] register_mean sram_latest register_count
        set early [expr {$sram_latest - [get_property $pin arrival_max_rise]}]
        if {$early <= 0.1} {
            break
        }
        puts [format "sram leaf %s: %.3f ns ahead of the latest SRAM" $wrapper $early]
        lassign [[$block findInst sram_clk_$wrapper] getLocation] leaf_x leaf_y
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins sram_clk_$wrapper/A] \
            -location [list [expr {[microns $leaf_x] + 4.0 * ($leaf_count + 1)}] [microns $leaf_y]] \
            -buffer_name sram_clk_${wrapper}_delay -net_name sram_clk_${wrapper}_delay
        incr leaf_count
        estimate_parasitics -placement
    }
}

set branch_insts [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] sram_clk_*]
set_dont_touch $branch_insts
set_dont_touch [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] sram_clk*]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers once the tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] modes.tcl]
read_capture_mode

# scan_en is left free so that the shift paths get hold repair too.
# Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# The spare flops' clock gates pass the clock while scan_en is high, but the
# timer reads only their tied-low enable and stops the clock, so the enable
# is set high for the shift paths through them.
set_case_analysis 1 [get_pins -quiet spare_*_gate0/GATE]

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Hold into the SRAMs is 1.05 ns at the slow corner and the early branch
# covers only part of it, so their inputs keep 0.1 ns in hand. A margin that
# large everywhere put 4,100 cells on the scan paths of the first full
# netlist, so the other ends keep 0.05 ns and the SRAM clock pins get the
# rest as hold uncertainty on top of the clock's own 0.05 ns, in this
# session only.
set setup_margin    0.05
set hold_margin     0.05
set sram_hold_extra 0.05
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_extra}] \
    [get_pins [lmap macro $srams {string cat [$macro getName] /A_CLK}]]
set setup_options [list -setup_margin $setup_margin]
# Hooks of the layout tool may replace the plain setup repair
if {[info exists env(SETUP_HOOK)]} {
    source $env(SETUP_HOOK)
} else {
    repair_timing -setup {*}$setup_options
}
set hold_options [list -hold_margin $hold_margin -max_buffer_percent 20]
# Hooks of the layout tool may replace the plain hold repair
if {[info exists env(HOLD_HOOK)]} {
    source $env(HOLD_HOOK)
} else {
    repair_timing -hold {*}$hold_options
}
repair_design

# Hooks of the layout tool, such as buffering ports under case analysis
if {[info exists env(REPAIR_HOOK)]} {
    source $env(REPAIR_HOOK)
}

# Power recovery, which a trial may set with RECOVER_POWER_PERCENT
if {[info exists env(RECOVER_POWER_PERCENT)]} {
    set recover_power_percent $env(RECOVER_POWER_PERCENT)
}
if {$recover_power_percent > 0} {
    report_design_area
    repair_timing -recover_power $recover_power_percent -setup_margin $recover_power_margin
    report_design_area
    report_worst_slack -max -digits 3
}

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_latency -clocks [list $core_clock $fabric_clock] -corner $corner
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach clock [list $core_clock $fabric_clock] {
    foreach corner {slow fast} {
        puts "worst setup and hold of $clock at $corner"
        report_checks -path_delay max -corner $corner -to [all_registers -clock $clock -data_pins] -format end -group_path_count 3 -digits 3
        report_checks -path_delay min -corner $corner -to [all_registers -clock $clock -data_pins] -format end -group_path_count 3 -digits 3
    }
}
report_checks -path_delay min -corner slow -to [get_pins -of_objects [get_cells [lmap macro $srams {$macro getName}]] -filter "direction == input"] -format end -group_path_count 5 -digits 3
report_capture_mode
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db  $env(OUT_DIR)/fme_cts.odb
write_def $env(OUT_DIR)/fme_cts.def
