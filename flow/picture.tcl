# ============================================================================
# picture.tcl
# Picture of a placed layout from its DEF
# ============================================================================

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $env(IN_DEF)

save_image -resolution 2.0 $env(IMAGE)
