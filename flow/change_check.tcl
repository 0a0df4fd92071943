# ============================================================================
# change_check.tcl
# Design rules of a change's spliced layout, with every net as it will be
# written
# ============================================================================

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $env(IN_DEF)
drt::check_drc -output_file $env(OUT_DIR)/fme_spliced_drc.rpt
