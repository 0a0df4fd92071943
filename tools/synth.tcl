# ============================================================================
# synth.tcl
# Synthesis of fme at the slow corner
# ============================================================================

# ----------------------------------------------------------------------------
# Settings from make
# ----------------------------------------------------------------------------

set top        $env(DESIGN_TOP)
set out_dir    $env(SYNTH_DIR)
set rtl_files  $env(RTL_FILES)
set lanes      $env(SATD_LANES)
set sdc_file   $env(SYNTH_SDC)
set threads    $env(SYNTH_THREADS)

file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count $threads

# The cell library comes first because it sets the units.
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef -library $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef -library $lef
}

# Scan flops are swapped in after the floorplan, so synthesis keeps to the
# plain flops that have a scan twin.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dllr* sg13g2_dlh* sg13g2_dll*}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Sign-off compares registers by name with the RTL, so none may be merged,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter SATD_LANES=$lanes {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/${top}_synth.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results
report_cell_usage -flat
report_design_area
report_checks -path_count 5
