# ==============================================================================
# eco.tcl  -  repair on the extracted wires of the routed database
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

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

# The database is the detailed route's saved one, as loaded
set spef_dir $build_dir/eco
read_extracted routed
report_slack
report_corners [stage_db detail_route] routed

read_clock_slews [stage_db detail_route] $spef_dir/routed.spef eco

remove_fillers
set masters [master_names]
set before  [net_snapshot]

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
        set branch  [odb::dbNet_create $block ${name}_net]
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
# than 0.135 ns at the typical corner gets a buffer at the centre of its
# sinks. Judged at the slow corner against 0.15 ns instead, 160 nets took a
# buffer in run release-1.3b, and their legalisation and reroute made the
# stage's longest work.
# The tree builder also hangs single registers on nets inside the tree, next
# to the leaf buffers they drive: bank 3's dout[31] saw 274 ps at the typical
# corner on such a net (run signoff-5). On those nets only the registers and
# latches move behind the new buffer, and the tree's buffers keep their net.
# Clock inverters in front of falling-edge registers are leaf loads too and
# keep their net.
proc sharpen_clock_net {net} {
    set block   [ord::get_db_block]
    set sinks   {}
    set trunk   0
    set slowest 0.0
    set sum_x   0
    set sum_y   0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match clkbuf_* [[$iterm getInst] getName]]} { set trunk 1 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {$trunk} {
            if {[lsearch -exact {CLK GATE GATE_N} [[$iterm getMTerm] getName]] < 0} continue
        } else {
            if {[string match sg13g2_buf_* $master]} { return 0 }
            if {[string match sg13g2_inv_* $master]} { return 0 }
        }
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![info exists ::typical_slew($pin)]} { utl::error FLW 171 "no typical slew for $pin" }
        set slowest [expr {max($slowest, $::typical_slew($pin))}]
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        lappend sinks $iterm
    }
    if {$slowest <= 0.135 || ![llength $sinks]} { return 0 }

    # A buffer for the few registers of a trunk net loads the tree lightly
    set name   "[$net getName]_sharpen"
    set cell   [expr {$trunk ? "sg13g2_buf_2" : "sg13g2_buf_8"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    utl::info FLW 74 "buffer at the [expr {$trunk ? "registers of the tree net" : "sinks of"}] [$net getName], [format %.3f $slowest] ns before"
    return 1
}

set sharpened 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net isDoNotTouch]} continue
    incr sharpened [sharpen_clock_net $net]
}
utl::info FLW 75 "$sharpened clock nets buffered at their sinks"

# ------------------------------------------------------------------------------
# Lockup latches into flops of the other edge
# ------------------------------------------------------------------------------

# A lockup latch behind a falling-edge flop opens on the rising tester edge,
# the same edge at which a rising-edge flop after it captures, and one behind
# a rising-edge flop opens with the capture of a falling-edge flop after it.
# Its hold then rests on the two trees' latencies. Behind the TAP's tdo flop
# it missed by 0.58 ns (run signoff-2), and from the ring into bank 1's
# falling-edge input registers by 1.10 ns at the slow corner (run signoff-5),
# both in shift mode. Three delay cells after each such latch give about
# 0.7 ns at the fast corner, with 40 ns of shift period to spare.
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
        set net   [odb::dbNet_create $block ${name}_net]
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
    if {$latch ne "" && $edge ne $latch_edge} {
        add_delay [$block findInst $latch] 3
        incr delayed
    }
    set latch ""
    if {[string match scan_lockup_* $name]} {
        set latch      $name
        set latch_edge $edge
    }
}
close $handle
utl::info FLW 73 "delay cells after $delayed lockup latches"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# First on the extracted wires, by cell size alone. The setup margin stands
# for the vias' resistance, which the extraction rules leave out. The new
# clock buffers and delay cells above have no parasitics there (EST-0027),
# and in run release-1.3f repair_design at this point hung 47 sg13g2_buf_1
# on 39 nets, fanout repairs among them; the reset paths read -2.358 ns once
# they were routed. Design rules are therefore repaired only on the
# estimate below.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning

# Then on wires estimated from the placement, where repair also inserts
# buffers. The estimate misses the detours of routed wires, so the margin
# grows. It also misreads paths by more than their slack: in run
# release-1.3b it found 1,737 endpoints under the margin, with -1.688 ns at
# the sample pairing, where the extraction left a few dozen, and the
# buffers it placed took four hours to legalise and route. Only endpoints
# under the margin on the extraction are repaired here.
set endpoints [concat [all_registers -data_pins] [all_outputs]]
set failing {}
foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && [string is double $slack] && $slack < 0.15} { lappend failing [get_full_name $pin] }
}
set failing [lsort $failing]

estimate_parasitics -placement
set passing {}
foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double $slack] || $slack >= 0.3} continue
    if {[lsearch -exact -sorted $failing [get_full_name $pin]] < 0} { lappend passing $pin }
}
utl::info FLW 172 "[llength $failing] endpoints under 0.15 ns on the extraction, [llength $passing] more under 0.3 ns on the estimate left out"
if {[llength $passing]} { set_false_path -setup -to $passing }

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.3 -repair_tns 100
remove_buffer_chains 0.3
# The exceptions come off again for hold repair. Each of these endpoints had
# a finite slack under 0.3 ns; one that still reads INF keeps its exception.
if {[llength $passing]} {
    unset_path_exceptions -setup -to $passing
    set kept 0
    foreach pin $passing {
        if {![regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} [get_property $pin slack_max]]} { incr kept }
    }
    if {$kept} { utl::error FLW 173 "$kept of [llength $passing] endpoints kept their setup exception" }
}
repair_timing -hold  -hold_margin  0.05 -setup_margin 0.0 -repair_tns 100

# ------------------------------------------------------------------------------
# Legalisation and route of the changed nets
# ------------------------------------------------------------------------------

legalize_changed $masters
reroute eco $before
finish_stage eco
