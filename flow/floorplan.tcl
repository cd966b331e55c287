# ==============================================================================
# floorplan.tcl  -  outline, pad ring, notch and SRAM placement
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_libraries
read_verilog $build_dir/results/1_2_yosys.v
link_design $design
read_sdc $flow_sdc

set block [ord::get_db_block]

# ABC buffers every net for its own wire model; placement-aware repair
# rebuffers after placement
remove_buffers
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The core side follows from the final cell area at 53% of the area that
# placement can reach. The notch is the northeast sixth.
set core_side  2046.0
set core_space 35.0
set die_side   [expr {$core_side + 2 * (70.0 + 70.0 + 180.0 + $core_space)}]
set core_x     [expr {($die_side - $core_side) / 2}]
set core_y     $core_x

initialize_floorplan \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]] \
    -site      CoreSite

# The core snaps to the site grid
set core_area [$block getCoreArea]
set core_x    [expr {[$core_area xMin] / double($dbu)}]
set core_y    [expr {[$core_area yMin] / double($dbu)}]
set core_side [expr {min([$core_area dx], [$core_area dy]) / double($dbu)}]
set notch_x   [expr {$core_side / 2}]
set notch_y   [expr {$core_side * 2 / 3}]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------

connect_supplies
source $project_dir/flow/pad_ring.tcl

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

set edge_gap   20.0
set halo       10.0
set row_height 3.78
set site_width 0.48

# Core coordinates, snapped up to the placement grid; positions measured
# from the east and north edges are snapped down first
proc snap_down {value step} { return [expr {floor($value / $step + 1e-6) * $step}] }

proc place_sram {inst x y orient} {
    set x [expr {$::core_x + ceil($x / $::site_width - 1e-6) * $::site_width}]
    set y [expr {$::core_y + ceil($y / $::row_height - 1e-6) * $::row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

proc srams_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    return $found
}

set banks [srams_of RM_IHPSG13_1P_256x64_c2_bm_bist {u_ref_bank_(\d+)\.}]
if {[dict size $banks] != 8} { utl::error FLW 10 "found [dict size $banks] reference banks, not 8" }

set bank_master [[dict get $banks 0] getMaster]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Each pair faces its pins into a shared channel: the lower bank is mirrored
# about the x axis, so its pin edge is on top. A pair's buses leave through
# one mouth of its channel, the other facing the core edge. With 60 um
# channels the global route overflowed there by 41 at pair D, 9 at C, 4 at B
# and 2 at A, so the channels are widened in proportion. At 70 um, pair C's
# west mouth still overflowed by 3 after 30 rounds, so it gets pair D's 80.
# With both read register bands in a 70 um channel, most of pairs A and B's
# input registers found no room there, so every channel is 80 um.
set channel(A) 80.0
set channel(B) 80.0
set channel(C) 80.0
set channel(D) 80.0
foreach pair {A B C D} {
    set pair_height($pair) [expr {2 * $bank_height + $channel($pair)}]
}

set east_x  [snap_down [expr {$core_side - $edge_gap - $bank_width}] $site_width]
set north_y [snap_down [expr {$core_side - $edge_gap - $pair_height(D)}] $row_height]
set below_notch_y [snap_down [expr {$notch_y - $edge_gap - $pair_height(C)}] $row_height]

set pair_origin(A) [list $edge_gap $edge_gap]
set pair_origin(B) [list $east_x   $edge_gap]
set pair_origin(C) [list $east_x   $below_notch_y]
set pair_origin(D) [list $edge_gap $north_y]
set pair_banks(A) {0 1}
set pair_banks(B) {2 3}
set pair_banks(C) {4 5}
set pair_banks(D) {6 7}

foreach pair {A B C D} {
    lassign $pair_origin($pair) x y
    lassign $pair_banks($pair) lower upper
    place_sram [dict get $banks $lower] $x $y MX
    place_sram [dict get $banks $upper] $x [expr {$y + $bank_height + $channel($pair)}] R0
}

# Sample store between the two passes, reorder memory by the LLR pads
set sample_store [dict get [srams_of RM_IHPSG13_1P_256x32_c2_bm_bist {(u_sample_store)\.}] u_sample_store]
set reorder      [dict get [srams_of RM_IHPSG13_1P_256x16_c2_bm_bist {(u_llr_reorder)\.}] u_llr_reorder]

set band_low  [expr {$edge_gap + max($pair_height(A), $pair_height(B))}]
set band_high $below_notch_y
set store_width   [expr {[[$sample_store getMaster] getWidth] / double($dbu)}]
set reorder_width [expr {[[$reorder getMaster] getWidth] / double($dbu)}]

place_sram $sample_store [expr {$notch_x - $store_width / 2}] [expr {($band_low + $band_high) / 2 - $bank_height}] R0
place_sram $reorder [snap_down [expr {$core_side - $edge_gap - $reorder_width}] $site_width] [expr {($band_low + $band_high - $bank_height) / 2}] R0

# ------------------------------------------------------------------------------
# Pins on the track grid
# ------------------------------------------------------------------------------

# SRAM pins are 0.26 um squares on Metal2 along one edge. Mirrored, a bank's
# pin row lands between two Metal3 tracks (the macro is 118.78 um high), and
# the router found no on-grid access to 155 of its pins. Each macro moves up
# or down by less than half a track until its pin row sits on one.
set track_y [expr {round(0.42 * $dbu)}]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin    [[$inst findITerm {A_ADDR[0]}] getBBox]
    set offset [expr {(([$pin yMin] + [$pin yMax]) / 2) % $track_y}]
    set shift  [expr {$offset <= $track_y / 2 ? -$offset : $track_y - $offset}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# The notch holds no cell and no wire below the top two metals
set notch [notch_box]
odb::dbBlockage_create $block {*}$notch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch
}

# The strip between a bank and the core edge is kept for pad nets
set edge_reach [expr {round(($edge_gap + $halo) * $dbu)}]
lassign [list [expr {round($core_x * $dbu)}] [expr {round($core_y * $dbu)}]] core_lx core_ly
set core_ux [expr {$core_lx + round($core_side * $dbu)}]
set core_uy [expr {$core_ly + round($core_side * $dbu)}]
set halo_dbu [expr {round($halo * $dbu)}]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $halo_dbu}]
    set ly [expr {[$box yMin] - $halo_dbu}]
    set ux [expr {[$box xMax] + $halo_dbu}]
    set uy [expr {[$box yMax] + $halo_dbu}]
    if {$lx - $core_lx < $edge_reach} { odb::dbBlockage_create $block $core_lx $ly $lx $uy }
    if {$core_ux - $ux < $edge_reach} { odb::dbBlockage_create $block $ux $ly $core_ux $uy }
    if {$ly - $core_ly < $edge_reach} { odb::dbBlockage_create $block $lx $core_ly $ux $ly }
    if {$core_uy - $uy < $edge_reach} { odb::dbBlockage_create $block $lx $uy $ux $core_uy }
}

# Rows give way to the halos, the notch and the edge strips
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------

# Each SRAM pin tied in the RTL keeps a tie cell of its own beside it: ties
# shared by eight pins ran 50 um along the pin edge, across the pins of four
# bits, and the first global route no longer cleared its overflow in 29
# rounds (run release-1.3e). Registers share their ties after placement.
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]

connect_supplies
save_stage floorplan
