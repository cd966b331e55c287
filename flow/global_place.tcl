# ==============================================================================
# global_place.tcl  -  global placement and legalization
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage grid
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# SRAM read registers
# ------------------------------------------------------------------------------

# An SRAM output leaves the macro 5.5 ns after its clock at the slow corner.
# In release 1.2 the capture registers sat up to a few hundred microns from
# the pins, so the nets needed buffers to stay under the macro's 64 fF and the
# worst setup path (bank 3, dout[39], +0.015 ns) ran through them. Each
# macro's capture registers and the enable gates in front of them are held
# in a band of rows along its pin edge, beyond the halo, for every stage that
# follows.
proc read_cone {iterm depth} {
    set cells {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 3} { return $cells }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} continue
        lappend cells $inst
        if {[$inst findITerm CLK] ne "NULL"} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend cells {*}[read_cone $output [expr {$depth + 1}]] }
        }
    }
    return $cells
}

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set halo       [expr {round(10.0 * $dbu)}]
set core_y     [[$block getCoreArea] yMin]
set bands      {}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || [$macro isPad]} continue

    set members   {}
    set pin_x     [dict create]
    set edge_y    {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || ![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        lappend edge_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        foreach inst [read_cone $iterm 0] {
            if {![dict exists $pin_x $inst]} { dict set pin_x $inst [expr {([$pin xMin] + [$pin xMax]) / 2}] }
        }
    }
    set members   [dict keys $pin_x]
    set registers [llength [lsearch -all -inline -not [lmap inst $members {$inst findITerm CLK}] NULL]]
    if {!$registers} { utl::error FLW 116 "no read registers found at [$macro getName]" }

    # Rows for the members at half density, two at least
    set area 0.0
    foreach inst $members {
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
    set box   [$macro getBBox]
    set rows  [expr {max(2, int(ceil($area / 0.5 / [$box getDX] / $row_height)))}]
    set pin_y [expr {[tcl::mathop::+ {*}$edge_y] / [llength $edge_y]}]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set top    [expr {$core_y + (([$box yMin] - $halo - $core_y) / $row_height) * $row_height}]
        set bottom [expr {$top - $rows * $row_height}]
    } else {
        set bottom [expr {$core_y + (([$box yMax] + $halo - $core_y + $row_height - 1) / $row_height) * $row_height}]
        set top    [expr {$bottom + $rows * $row_height}]
    }
    lappend bands [list $macro $members [list [$box xMin] $bottom [$box xMax] $top]]

    # Each member starts in front of its own pin and stays there while the
    # rest is placed around it
    set middle [expr {($bottom + $top) / 2 - $row_height / 2}]
    dict for {inst x} $pin_x {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $middle
        $inst setPlacementStatus FIRM
    }
    utl::info FLW 117 "[$macro getName]: [llength $members] read cells, $registers registers, in $rows rows along the pins"
}

# With one site of padding on each side the cells need 63% of the free area,
# so a uniform 65% spreads them over the whole L. The timing-driven mode took
# over twenty minutes here, so setup is left to the repair stage.
global_placement \
    -density 0.65 \
    -pad_left 1 -pad_right 1

# The placer diverged on regions this narrow (GPL-0304), so the bands become
# regions only for legalization and every later stage
foreach band $bands {
    lassign $band macro members box
    set name   "[$macro getName]_read"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group  [odb::dbGroup_create $region $name]
    foreach inst $members {
        $inst setPlacementStatus PLACED
        $group addInst $inst
    }
}

# The placer leaves a few cells on the notch
clear_notch

# Legal from here on, so that every saved stage can be checked
detailed_placement -max_displacement {400 400}

estimate_parasitics -placement
report_design_area

save_stage global_place
