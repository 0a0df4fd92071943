# ============================================================================
# eco_paths.tcl
# Worst paths through a change's used spare cells, in one mode at one corner,
# on the sign-off's parasitics
# ============================================================================

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $env(IN_DEF)
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $env(IN_SPEF)

# Output pins of the used spares, from the map
set file [open $env(SPARE_MAP)]
set spares {}
foreach line [split [read $file] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "spare,*" $line]} {
        continue
    }
    lappend spares [lindex [split $line ,] 0]
}
close $file
if {![llength $spares]} {
    puts "eco paths: FAIL no used spare in $env(SPARE_MAP)"
    exit 1
}
set pins {}
foreach spare $spares {
    set cell [get_cells -quiet $spare]
    if {$cell eq ""} {
        puts "eco paths: FAIL no cell $spare"
        exit 1
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} {
            lappend pins $pin
        }
    }
}
puts "eco paths: [llength $spares] used spares, [llength $pins] output pins, mode $env(CHECK_MODE) at $env(CHECK_CORNER)"
foreach kind {max min} {
    puts "eco paths: worst $kind paths through the used spares"
    report_checks -path_delay $kind -through $pins -group_path_count 8 -endpoint_path_count 1 -format end -digits 3
    report_checks -path_delay $kind -through $pins -fields {slew cap fanout} -digits 3
}
