# ============================================================================
# settings.tcl
# Layout settings of fme, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design_top      fme
set place_site      CoreSite
set sram_wide       RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_narrow     RM_IHPSG13_1P_256x32_c2_bm_bist
set dont_use_cells  {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and core in um. The core is sized from the synthesized area at 48%
# utilization and the die keeps a 3:2 outline around it. The margins are
# whole sites and rows.
set die_width       2523.36
set die_height      1682.10
set core_margin_x   12.00
set core_margin_y   15.12
set target_util     48.0

# The floorplan check holds the die to this width for each unit of height:
# the specification's 3:2 outline.
set outline_ratio   1.5

# Row heights from south to north, in um
set sram_height     118.78
set channel_height  100.00
set strip_height    100.00

# Macro instances and their rows
set row_a_west      u_win_a0
set row_a_east      u_win_a1
set row_b_west      u_win_b0
set row_b_east      u_win_b1
set row_org_west    u_org0
set row_org_east    u_org1
set band_east       u_bres

# Keep-outs in um
set macro_halo      20.0
set mouth_width     40.0

# Capture register fences, in um from the halo edge. Fences of 30 um filled
# the window channel and left 629 gcells over capacity, so they leave the
# middle 30 um of the channel to routes and the aligner.
set capture_depth   15.0

# Feedthrough stage fences, in um
set feed_width      200.0
set feed_height     60.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_ns    Metal2
set pin_layer_we    Metal3
set pin_pitch_ns    1.44
set pin_pitch_we    0.84
set pin_size_ns     {0.20 1.00}
set pin_size_we     {1.00 0.20}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width      0.44
# Each Metal5 strap lies over a Metal1 rail of its own net, or the rail's
# stacked vias to TopMetal1 would be dropped where the strap crosses them.
# Half the pitch is five rows, so strap nets alternate as the rails do, and
# the offset lands the first strap on the VSS rail six rows up.
set m5_width        2.00
set m5_pitch        37.80
set m5_offset       22.68
set tm1_width       2.20
set tm1_pitch       75.60
set tm1_offset      13.60
set sram_m5_width   2.00
set sram_m5_pitch   20.00
set sram_m5_offset  5.00

# ----------------------------------------------------------------------------
# Power recovery after the clock trees
# ----------------------------------------------------------------------------

# Share of the paths with setup slack to spare whose cells may be sized
# down, and the setup slack that the recovery keeps in hand for routing
set recover_power_percent 0
set recover_power_margin  0.30

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------

# Setup slack that the ECO stage's repair aims for, in ns
set eco_setup_margin 0.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers   Metal1-TopMetal1
set clock_layers    Metal2-Metal5

# A metal-only change keeps Via4 and above as the release drew them
set eco_signal_layers Metal1-Metal4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains     8
set fabric_chain    7
set core_clock      clk
set fabric_clock    fab_clk
set scan_cells      {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set sync_first      {\.stage1(\$|_reg|$)}

# ----------------------------------------------------------------------------
# Scan enable trees
# ----------------------------------------------------------------------------

# Ports whose loads get a buffer tree at placement. test_mode drives the
# test enable of every clock gate in the RTL.
set scan_tree_ports {scan_en test_mode}

# Loads of each buffer, the library's fanout limit, and the half perimeter
# of the loads' box (um) above which a buffer of more than two loads is
# split. The span keeps the long upper nets within 0.3 ns.
set scan_tree_group 8
set scan_tree_span  800.0

# Each buffer takes the smallest cell whose limit covers its estimated load
# (pF), since over 2,000 leaves drive tens of um of wire and the upper levels
# drive hundreds. The limits are the loads that each cell drives within
# 0.26 ns at the slow corner, from the library's transition tables.
set scan_tree_cells {
    sg13g2_buf_2  0.075
    sg13g2_buf_4  0.150
    sg13g2_buf_8  0.300
}

# Slew at every load of a tree at the slow corner, in ns, on the placement
# estimate. A buffer whose loads read above it is sized up one step.
set scan_tree_slew  0.30

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.60

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Cluster pitches in um: over the whole standard-cell area, and finer over
# the control units, where later changes are likeliest
set spare_pitch         200.0
set spare_pitch_control 130.0
set spare_control_units {u_cmd u_engine.u_sched u_engine.u_cost u_result}

# The control areas are those of release 2.0's placement (the box of the
# central 90% of each unit's registers), so that the grid and its 113
# clusters stay release 2.0's while the units' registers move.
set spare_control_boxes {
    u_cmd            {44 1127 805 1405}
    u_engine.u_sched {426 860 852 1178}
    u_engine.u_cost  {167 606 644 1154}
    u_result         {774 1249 953 1552}
}

# Cells of one cluster: kind, count, cell
set spare_cells {
    flop 2 sg13g2_sdfrbpq_1
    mux  2 sg13g2_mux2_1
    nand 2 sg13g2_nand2_1
    nor  2 sg13g2_nor2_1
    inv  2 sg13g2_inv_2
    xor  1 sg13g2_xor2_1
    aoi  1 sg13g2_a21oi_1
    oai  1 sg13g2_o21ai_1
    and  1 sg13g2_and2_1
    or   1 sg13g2_or2_1
    buf  1 sg13g2_buf_4
    dly  1 sg13g2_dlygate4sd3_1
}

# NAND and AND inputs are tied high, every other input low, at most seven
# loads on a tie
set spare_tie_high      {nand and}
set spare_tie_fanout    7

# ----------------------------------------------------------------------------
# Derivative layouts
# ----------------------------------------------------------------------------

# A derivative layout of the same netlist reads its own settings on top of
# these, so that no setting of this layout changes with it.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
}
