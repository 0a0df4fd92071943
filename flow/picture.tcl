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

# Microns per pixel
set resolution 2.0
if {[info exists env(RESOLUTION)]} {
    set resolution $env(RESOLUTION)
}
save_image -resolution $resolution $env(IMAGE)
