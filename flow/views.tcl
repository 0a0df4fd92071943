# ============================================================================
# views.tcl
# Abstract and timing view of one mode and corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# Each mode and corner is written in a session of its own. With several
# corners loaded, the fast view takes the slow clock-to-output and hides
# hold misses at the top.
set corner $env(VIEW_CORNER)

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $env(VIEW_LIBS) {
    read_liberty $lib
}

read_db $env(IN_DB)
set block [ord::get_db_block]
file mkdir $env(OUT_DIR)

# ----------------------------------------------------------------------------
# Constraints without the input driver
# ----------------------------------------------------------------------------

# The driving cell would be counted into every arc of the model, the clock
# port's too, so the view is written from copies of the constraints without
# set_driving_cell. The hand-off passes its own SDC, mode and work folder.
set view_sdc [expr {[info exists env(VIEW_SDC)] ? $env(VIEW_SDC) : $env(FUNC_SDC)}]
set work_dir [expr {[info exists env(VIEW_WORK)] ? $env(VIEW_WORK) : $env(OUT_DIR)}]

# The functional models keep the names without the mode, which the
# integration notes give.
set mode [expr {[info exists env(VIEW_MODE)] ? $env(VIEW_MODE) : "func"}]
set view_name [expr {$mode eq "func" ? "fme_$corner" : "fme_${mode}_$corner"}]

set sdc_dir [file join $work_dir sdc_$view_name]
file mkdir $sdc_dir
foreach source [glob [file join [file dirname $view_sdc] *.sdc]] {
    set file [open $source]
    set lines [split [read $file] \n]
    close $file
    set file [open [file join $sdc_dir [file tail $source]] w]
    puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
    close $file
}

set ::clock_tree_built 1
read_sdc [file join $sdc_dir [file tail $view_sdc]]
set_propagated_clock [all_clocks]
read_spef $env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Hooks of the layout tool, which make the model's delays those of sign-off
if {[info exists env(VIEWS_HOOK)]} {
    source $env(VIEWS_HOOK)
}

write_timing_model -library_name $view_name -cell_name fme $env(OUT_DIR)/$view_name.lib

# The model gives the area of the placed cells, while a chip places the
# block by its outline. The die's area goes in its place, so that a model
# of one layout cannot pass beside the abstract of another.
set die [$block getDieArea]
set units [$block getDefUnits]
set die_area [format %.6f [expr {double([$die dx]) * [$die dy] / ($units * $units)}]]
set file [open $env(OUT_DIR)/$view_name.lib]
set text [read $file]
close $file
if {[regsub {(cell \("?fme"?\) \{\s*area : )[^;]+;} $text "\\1$die_area;" text] != 1} {
    error "no area of cell fme in $view_name.lib"
}
set file [open $env(OUT_DIR)/$view_name.lib w]
puts -nonewline $file $text
close $file

# The abstract is the same in every view, so the functional slow session
# writes it.
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $env(OUT_DIR)/fme.lef
}
