# ==============================================================================
# layout_common.tcl  -  pad plan and box arithmetic of the layout checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Pad plan
# ------------------------------------------------------------------------------

# Pads per side: all, core supply pairs, IO supply pairs
set side_pads(west)  {20 1 0}
set side_pads(north) {6  1 2}
set side_pads(east)  {13 1 1}
set side_pads(south) {19 2 1}

set port_side(west)  {smp_data* smp_valid smp_clk}
set port_side(east)  {llr_data* llr_valid llr_msb llr_clk}
set port_side(south) {clk rst_n ring_clk ring_din ring_load ring_dout tck tms tdi trst_n tdo scan_en test_mode}

# ------------------------------------------------------------------------------
# Boxes
# ------------------------------------------------------------------------------

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc corners_of {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

proc grow {box amount} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $amount}] [expr {$y1 - $amount}] [expr {$x2 + $amount}] [expr {$y2 + $amount}]]
}

proc clip {box to} {
    lassign $box x1 y1 x2 y2
    lassign $to tx1 ty1 tx2 ty2
    return [list [expr {max($x1, $tx1)}] [expr {max($y1, $ty1)}] [expr {min($x2, $tx2)}] [expr {min($y2, $ty2)}]]
}

# Area covered by a set of boxes, each point counted once
proc union_area {boxes} {
    set xs {}
    set ys {}
    set kept {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x2 <= $x1 || $y2 <= $y1} continue
        lappend kept $box
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -unique -integer $xs]
    set ys [lsort -unique -integer $ys]
    set area 0.0
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            foreach box $kept {
                lassign $box x1 y1 x2 y2
                if {$x1 <= $xa && $xb <= $x2 && $y1 <= $ya && $yb <= $y2} {
                    set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# Die edge nearest to an instance
proc side_of {inst} {
    lassign [corners_of [$inst getBBox]] x1 y1 x2 y2
    lassign [corners_of [[ord::get_db_block] getDieArea]] dx1 dy1 dx2 dy2
    set distances [list \
        [list west  [expr {$x1 - $dx1}]] \
        [list east  [expr {$dx2 - $x2}]] \
        [list south [expr {$y1 - $dy1}]] \
        [list north [expr {$dy2 - $y2}]]]
    return [lindex [lsort -integer -index 1 $distances] 0 0]
}
