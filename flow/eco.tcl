# ==============================================================================
# eco.tcl  -  repair on the extracted wires of the routed database
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage detail_route
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
hold_clock_mux 1
set block [ord::get_db_block]

# Repair leaves out paths from lockup latches, which feed only scan data
# pins and are timed in shift mode
set_false_path -from [get_cells scan_lockup_*]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The kit's extraction rules give nominal capacitance. The slow corner takes
# 12% more and the fast corner 12% less, the spread that sign-off applies to
# these rules, so that repair sees the wires as they are judged.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef_dir  $build_dir/eco
file mkdir $spef_dir

define_process_corner -ext_model_index 0 X

proc read_extracted {name} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::spef_dir/$name.spef
    set handle [open $::spef_dir/$name.spef]
    set nominal [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set handle [open $::spef_dir/${name}_$corner.spef w]
        puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
        close $handle
        read_spef -corner $corner $::spef_dir/${name}_$corner.spef
    }
}

read_extracted routed
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# ------------------------------------------------------------------------------
# Net snapshot
# ------------------------------------------------------------------------------

# A net is routed again when any pin on it changes: a new or resized cell, a
# moved cell or a new connection
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

proc net_snapshot {} {
    set snapshot [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set snapshot [$net getName] [net_signature $net]
    }
    return $snapshot
}

# Cells present before repair keep their places. Only new and resized cells
# are legalised, so that few routed nets are disturbed.
proc lock_unchanged {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $masters [$inst getName]]} continue
        if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set before [net_snapshot]

global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock nets over the fanout limit
# ------------------------------------------------------------------------------

# The tree builder hung 16 buffers on the tck root. Such a net is split into
# groups of at most 8 sinks, sorted along the longer side of their spread,
# each behind a copy of the driving buffer placed at the group's centre.
proc split_clock_net {driver} {
    set block  [ord::get_db_block]
    set output [$driver findITerm X]
    set net    [$output getNet]
    set sinks  {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} { lappend sinks $iterm }
    }
    set count [llength $sinks]
    if {$count <= 8} return

    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis     [expr {$spread_x >= $spread_y ? 1 : 2}]
    set ordered  {}
    foreach iterm $sinks x $xs y $ys { lappend ordered [list $iterm $x $y] }
    set ordered  [lsort -integer -index $axis $ordered]

    set groups [expr {($count + 7) / 8}]
    set size   [expr {($count + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        set name    "[$driver getName]_split_$group"
        set buffer  [odb::dbInst_create $block [$driver getMaster] $name]
        set branch  [odb::dbNet_create $block $name]
        $branch setSigType CLOCK
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $branch
        }
    }
    utl::info FLW 70 "split [$net getName] of $count sinks into $groups branches"
}

foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    split_clock_net $inst
}

# ------------------------------------------------------------------------------
# Clock nets with slow edges
# ------------------------------------------------------------------------------

# Some leaf nets of the ring_clk tree take a detour of over a millimetre to
# their few registers, which then see 212 ps edges at the typical corner
# (run signoff-2, limit 150 ps). Every leaf net whose registers see more
# than 0.15 ns at the slow corner gets a buffer at the centre of its sinks.
# Nets inside the trees, which drive buffers, keep their edges.
proc sharpen_clock_net {net} {
    set block   [ord::get_db_block]
    set sinks   {}
    set slowest 0.0
    set sum_x   0
    set sum_y   0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { return 0 }
        if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} { return 0 }
        set pin  [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin]} { set slowest [expr {max($slowest, [get_property $pin slew_max])}] }
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        lappend sinks $iterm
    }
    if {$slowest <= 0.15 || ![llength $sinks]} { return 0 }

    set name   "[$net getName]_sharpen"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    utl::info FLW 74 "buffer at the sinks of [$net getName], [format %.3f $slowest] ns before"
    return 1
}

set sharpened 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net isDoNotTouch]} continue
    incr sharpened [sharpen_clock_net $net]
}
utl::info FLW 75 "$sharpened clock nets buffered at their sinks"

# ------------------------------------------------------------------------------
# Lockup latches into rising-edge flops
# ------------------------------------------------------------------------------

# A lockup latch behind a falling-edge flop opens on the rising tester edge,
# the same edge at which a rising-edge flop after it captures. Its hold then
# rests on the two trees' latencies, and behind the TAP's tdo flop it missed
# by 0.58 ns in shift mode (run signoff-2). Three delay cells after each such
# latch give about 0.7 ns at the fast corner, with 40 ns of shift period to
# spare.
proc add_delay {latch count} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set output [$latch findITerm Q]
    set loads  {}
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm ne $output} { lappend loads $iterm }
    }
    set source [$output getNet]
    for {set index 0} {$index < $count} {incr index} {
        set name  "[$latch getName]_delay_$index"
        set cell  [odb::dbInst_create $block $master $name]
        set net   [odb::dbNet_create $block $name]
        $cell setLocation {*}[$latch getLocation]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $source
        [$cell findITerm X] connect $net
        set source $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
    }
}

set handle [open $build_dir/scan_chains.map]
set latch ""
set delayed 0
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line chain position name clock edge
    if {$latch ne "" && $edge eq "rise"} {
        add_delay [$block findInst $latch] 3
        incr delayed
    }
    set latch ""
    if {[string match scan_lockup_* $name] && $edge eq "fall"} { set latch $name }
}
close $handle
utl::info FLW 73 "delay cells after $delayed lockup latches"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# First on the extracted wires, where repair only sizes cells. The setup
# margin stands for the vias' resistance, which the extraction rules leave
# out.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.15 -repair_tns 100

# Then on wires estimated from the placement, where repair also inserts
# buffers. The estimate misses the detours of routed wires, so the margin
# grows.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold  -hold_margin  0.05 -setup_margin 0.0 -repair_tns 100

# ------------------------------------------------------------------------------
# Legalisation and route of the changed nets
# ------------------------------------------------------------------------------

set locked [lock_unchanged $masters]
legalize
foreach inst $locked { $inst setPlacementStatus PLACED }

# After repair the router stopped on 38 wires with DRT-1010 (non-orthogonal
# segments), on nets to SRAM and pad pins whose wires the same router had
# read cleanly before repair. Every signal wire is therefore routed again,
# inside the guides of the first route where a net's pins are unchanged and
# in new guides where they changed.
set after   [net_snapshot]
set changed 0
dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} { incr changed }
}
utl::info FLW 71 "$changed nets changed"
unset before after
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_markers_eco.rpt

set route_args [list \
    -droute_end_iter      20 \
    -drc_report_iter_step 5 \
    -verbose              1 \
    -output_drc           $build_dir/reports/eco_drc.rpt]
detailed_route {*}$route_args

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# One round left 17 nets over their ratio in run route-2. Rounds go on while
# they reduce the count, three at most, each routing the changed nets again.
set violations [check_antennas]
for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    detailed_route {*}$route_args
    set left [check_antennas]
    utl::info FLW 72 "antenna round $round: $violations nets before, $left after"
    if {$left >= $violations} break
    set violations $left
}

# ------------------------------------------------------------------------------
# Fill cells and report
# ------------------------------------------------------------------------------

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
check_antennas -report_file $build_dir/reports/antennas_eco.rpt
connect_supplies

read_extracted repaired
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

save_stage eco
