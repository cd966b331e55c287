# ==============================================================================
# eco_close_rename.tcl  -  names of eco_close's new cells, run eco-close-1 only
# ==============================================================================
#
# Not a stage of the make, and not run by CI. The eco_close stage of commit
# 883a90b named its new buffers and their nets after the pins they serve,
# escaped brackets and dollar signs included, and its closing extraction
# then wrote a SPEF that OpenSTA could not read (STA-1670). This script
# renamed those cells and nets to letters, digits and underscores, saved
# the database again and ran the stage's closing steps. It ran once, at
# commit 883a90b, on the eco_close database of run eco-close-1
# (runs/release_1_3.rst, section 8.11):
#
#     BUILD=DIR openroad -no_init -exit -threads 3 flow/eco_close_rename.tcl
#
# From commit a1177bd the stage names them so itself.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

load_stage eco_close
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
hold_clock_mux 1
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {_(limit|clock)$} $name]} continue
    regsub -all {[^A-Za-z0-9_]} $name _ plain
    if {$plain eq $name} continue
    set net [$block findNet $name]
    $inst rename $plain
    if {$net ne "NULL"} { $net rename $plain }
    incr renamed
    utl::info FLW 89 "$name renamed $plain"
}
utl::info FLW 89 "$renamed cells and their nets renamed"
save_stage eco_close

set spef_dir $build_dir/eco_close
read_extracted repaired
report_slack
report_corners [stage_db eco_close] repaired
sram_read_figures eco_close
