# ==============================================================================
# global_place.tcl  -  global placement and legalization
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage grid
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# SRAM registers
# ------------------------------------------------------------------------------

# An SRAM output leaves the macro 5.5 ns after its clock at the slow corner.
# In release 1.2 the capture registers sat up to 256 um from the pins, so the
# nets needed buffers to stay under the macro's 64 fF and the worst setup
# path (bank 3, dout[39], +0.015 ns) ran through them. Each macro's capture
# registers and the enable gates in front of them are held in a band of rows
# along its pin edge, beyond the halo, for every stage that follows. The
# falling-edge input registers, whose half-cycle paths end at the macro's
# setup, get the next band: left outside the channel, their nets went over
# the macro and reached 0.54 pF at the global route (run place-4).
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

proc input_register {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[$driver getInst] findITerm CLK] ne "NULL"} { return [list [$driver getInst]] }
    }
    return {}
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set halo       [expr {round(10.0 * $dbu)}]
set core_y     [[$block getCoreArea] yMin]
set bands      {}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || [$macro isPad]} continue
    set box    [$macro getBBox]
    set pin_x  [dict create read {} write {}]
    set edge_y {}
    foreach iterm [$macro getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] && [string match A_DOUT* $pin_name]} {
            set kind  read
            set cells [read_cone $iterm 0]
        } elseif {[regexp {^A_(ADDR|DIN|MEN|WEN|REN)} $pin_name]} {
            set kind  write
            set cells [input_register $iterm]
        } else {
            continue
        }
        lassign [pin_center $iterm] x y
        lappend edge_y $y
        foreach inst $cells {
            if {![dict exists $pin_x $kind $inst]} { dict set pin_x $kind $inst $x }
        }
    }
    set pin_y  [expr {[tcl::mathop::+ {*}$edge_y] / [llength $edge_y]}]
    set facing [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? "down" : "up"}]
    if {$facing eq "down"} {
        set edge [expr {$core_y + (([$box yMin] - $halo - $core_y) / $row_height) * $row_height}]
    } else {
        set edge [expr {$core_y + (([$box yMax] + $halo - $core_y + $row_height - 1) / $row_height) * $row_height}]
    }

    # Rows for each band at 70% density, two at least, the read band first
    foreach kind {read write} {
        set members [dict keys [dict get $pin_x $kind]]
        set registers [llength [lsearch -all -inline -not [lmap inst $members {$inst findITerm CLK}] NULL]]
        if {!$registers} { utl::error FLW 126 "no $kind registers found at [$macro getName]" }
        set area 0.0
        foreach inst $members {
            set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        }
        set rows [expr {max(2, int(ceil($area / 0.7 / [$box getDX] / $row_height)))}]
        if {$facing eq "down"} {
            set top    $edge
            set bottom [expr {$edge - $rows * $row_height}]
            set edge   $bottom
        } else {
            set bottom $edge
            set top    [expr {$edge + $rows * $row_height}]
            set edge   $top
        }
        lappend bands [list "[$macro getName]_$kind" $kind $members [list [$box xMin] $bottom [$box xMax] $top]]

        # Each member starts in front of its own pin and stays there while
        # the rest is placed around it
        set middle [expr {($bottom + $top) / 2 - $row_height / 2}]
        dict for {inst x} [dict get $pin_x $kind] {
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $middle
            $inst setPlacementStatus FIRM
        }
        utl::info FLW 127 "[$macro getName]: [llength $members] $kind cells, $registers registers, in $rows rows along the pins"
    }
}

# With one site of padding on each side the cells need 63% of the free area,
# so a uniform 65% spreads them over the whole L. The timing-driven mode took
# over twenty minutes here, so setup is left to the repair stage.
global_placement \
    -density 0.65 \
    -pad_left 1 -pad_right 1

# Registers without a reset or set have their RESET_B or SET_B held by a tie
# cell of their own, which repair_tie_fanout put beside each: 223 of them in
# the channel of banks 0 and 1 after the tree of run release-1.3d, whose
# legalisation found no site within 100 um for 23 cells in the pair channels
# (79% full) and moved 194 cells more than 100 um, clock inverters of the
# banks' write registers among them. Registers within one square of REACH um
# share one tie, eight at most (the Liberty fanout limit).
proc share_register_ties {reach} {
    set block  [ord::get_db_block]
    set limit  [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set groups [dict create]
    foreach tie [$block getInsts] {
        set master [[$tie getMaster] getName]
        if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
        foreach out [$tie getITerms] {
            set net [$out getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set loads {}
            foreach iterm [$net getITerms] { if {[$iterm getInst] ne $tie} { lappend loads $iterm } }
            if {[llength $loads] != 1} continue
            set load [lindex $loads 0]
            if {[[$load getMTerm] getName] ni {RESET_B SET_B}} continue
            lassign [[$load getInst] getLocation] x y
            dict lappend groups "$master [expr {$x / $limit}] [expr {$y / $limit}]" [list $x $y $load $tie $net]
        }
    }
    set merged 0
    dict for {key entries} $groups {
        set entries [lsort -integer -index 0 $entries]
        for {set first 0} {$first < [llength $entries]} {incr first 8} {
            set chunk [lrange $entries $first [expr {$first + 7}]]
            lassign [lindex $chunk 0] - - - keep_tie keep_net
            set x_sum 0
            set y_sum 0
            foreach entry $chunk {
                lassign $entry x y load tie net
                incr x_sum $x
                incr y_sum $y
                if {$tie eq $keep_tie} continue
                $load disconnect
                $load connect $keep_net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                incr merged
            }
            $keep_tie setLocation [expr {$x_sum / [llength $chunk]}] [expr {$y_sum / [llength $chunk]}]
        }
    }
    utl::info FLW 175 "$merged register tie cells removed, registers within $reach um share a tie"
}
share_register_ties 20

# The placer diverged on regions this narrow (GPL-0304), so the read bands
# become regions only for legalization and every later stage. The input
# registers are set free where they start: as regions too, the four bands
# took 12 of a channel's 15 rows and legalization found no site for 22
# repair cells left in the rest (run place-6).
foreach band $bands {
    lassign $band name kind members box
    if {$kind eq "write"} {
        foreach inst $members { $inst setPlacementStatus PLACED }
        continue
    }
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
