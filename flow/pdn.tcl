# ============================================================================
# pdn.tcl
# Power grid on Metal1, Metal5 and TopMetal1
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins. TopMetal2 is left to the
# chip, so the grid has no ring.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Metal1 and Metal5 both run east to west, so the rails drop straight from
# the TopMetal1 straps. The Metal5 straps are a grid of their own on the same
# TopMetal1 straps, because in one grid the generator drops every rail via
# that passes a Metal5 strap.
define_pdn_grid -name strap_grid -voltage_domains CORE

add_pdn_stripe -grid strap_grid -layer Metal5    -width $m5_width  -pitch $m5_pitch  -offset $m5_offset
add_pdn_stripe -grid strap_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset

add_pdn_connect -grid strap_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macros bring their supplies up on Metal4 bars along the pin edge and
# the array. Dense Metal5 straps across each macro pick up every bar.
define_pdn_grid -name sram_grid -macro -cells [list $sram_wide $sram_narrow] \
    -voltage_domains CORE -grid_over_boundary -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $env(OUT_DIR)/fme_pdn.odb
write_def $env(OUT_DIR)/fme_pdn.def
