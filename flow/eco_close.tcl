# ==============================================================================
# eco_close.tcl  -  last repair: buffers where sizing leaves setup or a limit
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

load_stage eco_size
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
hold_clock_mux 1
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_false_path -from [get_cells scan_lockup_*]

set spef_dir $build_dir/eco_close

# ------------------------------------------------------------------------------
# What is left, read on each round's extraction
# ------------------------------------------------------------------------------

# Sizing alone left bank 5's collar fail register at -0.273 ns after round
# 1 of eco_size, and at -0.042 ns after round 3: its path from dout[54]
# crosses five nets of 0.08 to 0.18 pF, each driven by a cell of size 1 or
# 2, with edges of 0.7 to 1.5 ns (run release-1.3f). Every such net on a
# path under the margin gets an sg13g2_buf_8 at its driver, which then
# drives only the stub.
set eco_margin 0.05
set edge_limit 0.4

proc slow_nets {margin edge_limit} {
    set found [dict create]
    set ends  [find_timing_paths -path_delay max -slack_max $margin -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        # Pins run from the endpoint back to the clock source
        set pins [[$end path] pins]
        for {set index 1} {$index < [llength $pins]} {incr index} {
            set pin   [lindex $pins $index]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} break
            if {![$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst isPad] || [[$inst getMaster] isBlock] || [$net isDoNotTouch]} continue
            if {[regexp {^sg13g2_(buf|inv)_(4|8|16)$} $master]} continue
            set load [lindex $pins [expr {$index - 1}]]
            set edge [get_property $load slew_max]
            if {![string is double -strict $edge] || $edge <= $edge_limit} continue
            dict set found [$net getName] [list $inst $edge $iterm]
        }
    }
    return [list [llength $ends] $found]
}

# Pins over a slew or capacitance limit with 10% more capacitance, which
# eco_size could not mend by a size or a buffer at the driver. In run
# release-1.3f, bank 3's A_DIN[50] and bank 2's A_DIN[46] took 0.907 and
# 0.646 ns edges (limit 0.595) from drivers that also fed a scan input or
# hold buffer 166 um away, and the test_mode pad's output drove its net
# across the core with 1.46 ns edges (limit 1.2). The bond side of a pad is
# judged against the board's load by sign-off and is left out here.
proc limit_pins {spef_name margin} {
    read_scaled $spef_name [expr {1.0 + $margin}]
    set found [dict create]
    foreach check {-max_slew -max_capacitance} {
        sta::redirect_string_begin
        report_check_types $check -violators -digits 3
        set report [sta::redirect_string_end]
        foreach line [split $report "\n"] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {![llength $pin]} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm getNet] eq "NULL"} continue
            set inst [$iterm getInst]
            if {[$inst isPad] && ![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "c2p"} continue
            if {[$inst isPad] && [[$iterm getMTerm] getName] eq "pad"} continue
            dict set found [get_full_name $pin] [list $iterm [string trimleft $check -]]
        }
    }
    read_scaled $spef_name 1.0
    return $found
}

# Clock sinks over 0.135 ns at the typical corner (limit 0.15). The eco
# stage buffered such leaf nets at the centre of their sinks; a register
# that a later legalisation took far from its leaf needs a buffer of its
# own: bank 3's sram_din[49] saw 388 ps, 166 um from the other sinks of its
# net (run release-1.3f).
# Only the clock pins of registers, latches and clock gates count, as in
# sign-off's count of 9,946 pins (run release-1.3f); the tree's own
# buffers, the SRAMs and the held clock mux net are left as they are.
proc slow_sinks {} {
    set block [ord::get_db_block]
    set found {}
    foreach pin [lsort [array names ::typical_slew]] {
        if {$::typical_slew($pin) <= 0.135} continue
        set split [string last / $pin]
        set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} { utl::error FLW 145 "no instance for clock pin $pin" }
        if {[string range $pin [expr {$split + 1}] end] ni {CLK GATE GATE_N}} continue
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {[$net isDoNotTouch]} {
            utl::warn FLW 107 "clock pin $pin is over 0.135 ns on the held net [$net getName] and is left"
            continue
        }
        lappend found $pin
    }
    return $found
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

proc new_buffer {cell name location} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} { return "" }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $buffer setLocation {*}[lmap value $location {expr {round($value)}}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The buffer takes the loads ITERMS off their net and drives them alone
proc buffer_loads {iterms cell name location} {
    set net    [[lindex $iterms 0] getNet]
    set buffer [new_buffer $cell $name $location]
    if {$buffer eq ""} { return 0 }
    set stub [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $stub setSigType [$net getSigType]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $stub
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $stub
    return 1
}

# The nearest point of the core to LOCATION, 5 um inside
proc into_core {location} {
    set core  [[ord::get_db_block] getCoreArea]
    set inset [expr {5 * $::dbu}]
    lassign $location x y
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    return [list $x $y]
}

# A pin's name as a name for a new cell and net: anything but a letter, a
# digit or an underscore becomes an underscore. With the escaped brackets
# and the dollar sign of a register's name kept, the extraction wrote a
# name that OpenSTA could not read back (STA-1670).
proc plain_name {name} {
    regsub -all {[^A-Za-z0-9_]} $name _ name
    return $name
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# Setup: a buffer at the driver of each slow net
proc buffer_setup_nets {setup_nets path_count} {
    set setup_count 0
    dict for {name entry} $setup_nets {
        lassign $entry inst edge output
        lassign [$inst getLocation] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_8 \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name "[$inst getName]_setup"
        # A read register's rows are its band's: the buffer joins the band, or
        # legalisation takes it out of the rows and away from its driver
        # (insert_buffer appends a number to the name)
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            foreach iterm [[$output getNet] getITerms] {
                if {[string first "[$inst getName]_setup" [[$iterm getInst] getName]] == 0} { $group addInst [$iterm getInst] }
            }
        }
        incr setup_count
        utl::info FLW 165 "$name: [format %.3f $edge] ns edges, buffered at [$inst getName]"
    }
    utl::info FLW 166 "$setup_count nets buffered at their drivers on $path_count paths under [format %.2f $::eco_margin] ns"
}

# Limits: a pad's output gets a buffer just inside the core, which takes
# every load of its net; an input over its slew limit gets a buffer of its
# own in front of it, outside the macro's halo for an SRAM pin; a driver
# over its capacitance limit gets one at the driver. Each pin is handled
# once, under a name made from it.
proc buffer_limit_pins {limit_entries} {
    set block [ord::get_db_block]
    set limit_count 0
    dict for {name entry} $limit_entries {
        lassign $entry iterm check
        set inst  [$iterm getInst]
        set net   [$iterm getNet]
        set label [plain_name "[$inst getName]_[[$iterm getMTerm] getName]"]
        if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
            utl::warn FLW 142 "$name is over its $check limit on a held or clock net and is left"
            continue
        }
        set loads {}
        foreach other [$net getITerms] {
            if {$other ne $iterm && ![$other isOutputSignal]} { lappend loads $other }
        }
        if {[$iterm isOutputSignal]} {
            if {![llength $loads]} continue
            set location [expr {[$inst isPad] ? [into_core [pin_xy $iterm]] : [$inst getLocation]}]
            set done [buffer_loads $loads sg13g2_buf_16 "${label}_limit" $location]
            # A read register's buffer joins its band, as above
            if {$done && [$inst getGroup] ne "NULL"} { [$inst getGroup] addInst [$block findInst "${label}_limit"] }
        } else {
            set location [expr {[[$inst getMaster] isBlock] ? [outside_pin $inst $iterm] : [$inst getLocation]}]
            set done [buffer_loads [list $iterm] sg13g2_buf_4 "${label}_limit" $location]
        }
        if {!$done} {
            utl::warn FLW 143 "$name is over its $check limit behind its own buffer ${label}_limit"
            continue
        }
        incr limit_count
        utl::info FLW 144 "$name over its $check limit: buffered as ${label}_limit"
    }
    return $limit_count
}

# Clock sinks: a buffer halfway between the net's driver and the sink
proc buffer_clock_pins {pins} {
    set block [ord::get_db_block]
    set clock_count 0
    foreach pin $pins {
        set split [string last / $pin]
        set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        set net   [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { utl::error FLW 146 "clock pin $pin has no driver" }
        lassign [pin_xy $driver] x1 y1
        lassign [pin_xy $iterm] x2 y2
        set label [plain_name $pin]
        if {![buffer_loads [list $iterm] sg13g2_buf_2 "${label}_clock" [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]]} {
            utl::warn FLW 147 "clock pin $pin is over 0.135 ns behind its own buffer"
            continue
        }
        incr clock_count
        utl::info FLW 148 "clock pin $pin, [format %.3f $::typical_slew($pin)] ns typical: buffered halfway from [[$driver getInst] getName]"
    }
    return $clock_count
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# Each round reads what is left on the last extraction (the eco_size
# database's first, then the round's own closing one), buffers it, sizes
# cells on paths short of setup, repairs hold, and routes the changed nets
# again. A round's new wires and buffers load other nets, so a further
# round follows while anything is left, three rounds at most; what the
# last round leaves is named.
set round_limit 3
set source_db   [stage_db eco_size]
set spef_name   routed
read_extracted routed
report_slack
report_corners $source_db routed
for {set round 1} {1} {incr round} {
    read_clock_slews $source_db $spef_dir/$spef_name.spef eco_close_$round
    lassign [slow_nets $eco_margin $edge_limit] path_count setup_nets
    set limit_entries [limit_pins $spef_name 0.10]
    set sinks         [slow_sinks]
    set misses        [llength [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]]
    set left [expr {[dict size $setup_nets] + [dict size $limit_entries] + [llength $sinks] + $misses}]
    utl::info FLW 177 "round $round: [dict size $setup_nets] slow nets on paths under [format %.2f $eco_margin] ns, [dict size $limit_entries] limit pins, [llength $sinks] clock pins over 0.135 ns, $misses endpoints short of setup"
    if {$round > 1 && $left == 0} break
    if {$round > $round_limit} {
        dict for {name entry} $setup_nets { utl::warn FLW 178 "after $round_limit rounds: slow net $name on a path under the margin" }
        dict for {name entry} $limit_entries { utl::warn FLW 178 "after $round_limit rounds: $name over its [lindex $entry 1] limit" }
        foreach pin $sinks { utl::warn FLW 178 "after $round_limit rounds: clock pin $pin at $typical_slew($pin) ns" }
        if {$misses} { utl::warn FLW 178 "after $round_limit rounds: $misses endpoints short of setup" }
        break
    }

    remove_fillers
    set masters [master_names]
    set before  [net_snapshot]
    global_route -start_incremental
    buffer_setup_nets $setup_nets $path_count
    set limit_count [buffer_limit_pins $limit_entries]
    set clock_count [buffer_clock_pins $sinks]
    utl::info FLW 149 "$limit_count limit pins and $clock_count clock pins buffered"

    # Sizing on paths short of setup, as in eco_size; a later clock at a
    # register can take hold from its data inputs
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -repair_tns 100

    legalize_changed $masters
    reroute eco_close_$round $before
    finish_stage eco_close
    file copy -force [stage_db eco_close] $build_dir/eco_close_$round.odb
    set source_db [stage_db eco_close]
    set spef_name repaired
}

sram_read_figures eco_close
