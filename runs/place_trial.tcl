# ==============================================================================
# place_trial.tcl  -  trials of the eco stages' row search (runs place-trial-1,
#                     place-trial-2 and region-trial-1, runs/release_1_3.rst
#                     section 8.15)
# ==============================================================================
#
# Loads a stage database of a build folder and writes nothing.
#
# By default it adds a buf_8 beside every 300th cell, a buf_2 at each write
# register of banks 2 and 3 and a buf_4 in each band group, resizes every
# 250th buf_1 or inv_1 to size 4, and runs legalize_changed of
# flow/eco_common.tcl on them.
#
# With TRIAL=region it sets five sg13g2_buf_1 of no group in free stretches
# of the third row of bank 2's read band, holds every other cell, and runs
# detailed_placement, to show whether the legaliser lets such a cell stand
# in a band's rows.
#
#   BUILD=<build>/flow TRIAL_STAGE=detail_route [TRIAL=region] \
#       openroad -no_init -exit -threads 2 runs/place_trial.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow eco_common.tcl]
load_stage $::env(TRIAL_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers

if {[info exists ::env(TRIAL)] && $::env(TRIAL) eq "region"} {
    build_row_space [dict create]
    # free stretches in the third row of bank 2's read band, for a cell of no group
    set y 517860
    set gaps {}
    foreach e [lsort -integer -index 0 [dict get $::row_used $y]] { lappend gaps $e }
    set cursor 1595940
    set spots {}
    foreach e $gaps { lassign $e a b; if {$a - $cursor >= 2000} { lappend spots $cursor }; set cursor [expr {max($cursor,$b)}] }
    puts "spots [lrange $spots 0 4]"
    foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }
    set i 0
    foreach sx [lrange $spots 0 4] {
        set b [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] region_trial_$i]
        $b setOrient [[lindex [lmap r [$block getRows] {expr {[[$r getBBox] yMin] == $y ? $r : [continue]}}] 0] getOrient]
        set sx [expr {1595940 + (($sx - 1595940 + 479) / 480) * 480}]
        $b setLocation $sx $y
        $b setPlacementStatus PLACED
        puts "placed region_trial_$i at [$b getLocation]"
        incr i
    }
    detailed_placement -max_displacement {100 100}
    foreach inst [$block getInsts] { if {[string match region_trial_* [$inst getName]]} { puts "after: [$inst getName] [$inst getLocation]" } }
    exit
}

set masters [master_names]
set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap i [$block getInsts] {expr {[$i isBlock] || [$i isPad] ? [continue] : $i}}]]
puts "cells [llength $insts]"
# every 300th cell gets a twin buf_8 at its place; every 250th buf_1 or inv_1 goes to size 4
set new {}
set resized {}
set i 0
foreach inst $insts {
    incr i
    if {$i % 300 == 0} {
        set b [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] trial_buf_$i]
        $b setLocation {*}[$inst getLocation]
        $b setPlacementStatus PLACED
        lappend new $b
    }
    if {$i % 250 == 0 && [regexp {^(sg13g2_(?:buf|inv))_1$} [[$inst getMaster] getName] -> f]} {
        $inst swapMaster [[ord::get_db] findMaster ${f}_4]
        lappend resized $inst
    }
}
# a clock buffer at each write register of banks 2 and 3, in the full channel
foreach inst $insts {
    if {![regexp {u_ref_bank_[23]\.sram_din} [$inst getName]]} continue
    set b [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] trial_ck_[llength $new]]
    $b setLocation {*}[$inst getLocation]
    $b setPlacementStatus PLACED
    lappend new $b
}
# a group member: one cell of each group gets a new buffer of its group
foreach group [$block getGroups] {
    set member [lindex [$group getInsts] 0]
    if {$member eq ""} continue
    set b [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] trial_grp_[$group getName]]
    $b setLocation {*}[$member getLocation]
    $b setPlacementStatus PLACED
    $group addInst $b
    lappend new $b
}
puts "new [llength $new] resized [llength $resized]"
set start [dict create]
foreach b [concat $new $resized] { dict set start $b [$b getLocation] }
set t0 [clock milliseconds]
legalize_changed $masters
puts "legalize_changed [expr {([clock milliseconds] - $t0) / 1000.0}] s"
set worst 0
dict for {b loc} $start {
    lassign $loc x y
    lassign [$b getLocation] x2 y2
    set d [expr {(abs($x2-$x)+abs($y2-$y))/double($dbu)}]
    if {$d > $worst} { set worst $d; set wname [$b getName] }
}
puts "worst move $worst um at $wname"
set over 0
dict for {b loc} $start { lassign $loc x y; lassign [$b getLocation] x2 y2; if {(abs($x2-$x)+abs($y2-$y)) > 20*$dbu} { incr over } }
puts "moved over 20 um: $over of [dict size $start]"
check_placement -verbose
puts "check_placement done"
