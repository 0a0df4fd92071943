# ============================================================================
# scan_swap.tcl
# Replace every flop by its scan twin
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set db [ord::get_db]
set twin {}
foreach {plain scan} $scan_cells {
    dict set twin $plain [$db findMaster $scan]
}

# The twin is made under the same name, so registers keep the names that
# synthesis gave them. Its scan data pin stays open until the stitch.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twin $master]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [dict get $twin $master] $name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    incr swapped
}
puts "scan swap: $swapped flops"

# Registers the scan twins do not cover
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]] && ![string match sg13g2_slgcp* [$master getName]]} {
        error "no scan twin for [$inst getName] ([$master getName])"
    }
}

write_db  $env(OUT_DIR)/fme_scan.odb
write_def $env(OUT_DIR)/fme_scan.def
