# ==============================================================================
# eco_size.tcl  -  second repair round, by cell size alone
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

load_stage eco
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

# The first round buffered nets whose new wires it could not see: the
# buffers it chose were sg13g2_buf_1 on up to 0.38 pF of routed wire, and
# setup fell from -1.486 to -1.844 ns once they were routed (run eco-1).
# This round reads every wire from the extraction and only changes cell
# sizes, so that no net is left without parasitics.
set spef_dir $build_dir/eco_size
read_extracted routed
report_slack
report_corners [stage_db eco] routed

remove_fillers
set masters [master_names]
set before  [net_snapshot]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Drivers of slow edges
# ------------------------------------------------------------------------------

# The largest drive of the same function up to size 8, a scan flop's second
# size included, for every driver of a net with a slew or capacitance miss
proc largest_drive {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> function size]} { return "" }
    set best ""
    set best_size $size
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {![regexp "^${function}_(\[0-9\]+)\$" [$candidate getName] -> other]} continue
            if {$other > $best_size && $other <= 8} {
                set best      $candidate
                set best_size $other
            }
        }
    }
    return $best
}

proc violating_drivers {} {
    set drivers {}
    foreach check {-max_slew -max_capacitance} {
        sta::redirect_string_begin
        report_check_types $check -violators -digits 3
        set report [sta::redirect_string_end]
        foreach line [split $report "\n"] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {![llength $pin]} continue
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
                if {[$inst isPad]} continue
                if {[[$inst getMaster] isBlock]} {
                    set iterm [sta::sta_to_db_pin $driver]
                    dict set drivers [get_full_name $driver] [list $inst [get_full_name $net] $iterm]
                } else {
                    dict set drivers [$inst getName] [list $inst [get_full_name $net] ""]
                }
            }
        }
    }
    return [dict values $drivers]
}

# A driver that has no larger size keeps only a short stub: a buffer placed
# on it takes over every load of the extracted net. The o21ai_1 behind
# wire6014 drove 380 fF with 5.6 ns edges (run signoff-4).
#
# An SRAM output has no other size either. Its buffer is placed outside the
# macro's halo, in front of the pin's own edge, so that the pin drives only
# the stub across the halo: bank 3's A_DOUT[59] and A_DOUT[9] drove 72.66 and
# 70.63 fF of routed wire against the macro's 64 fF limit (run release-1.0).
# outside_pin (eco_common.tcl) gives that place.

proc buffer_at_driver {inst net_name {output ""}} {
    set block  [ord::get_db_block]
    set net    [$block findNet $net_name]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} { return 0 }
    if {$output eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst && [$iterm isOutputSignal]} { set output $iterm }
        }
    }
    if {$output eq ""} { return 0 }
    if {[[$inst getMaster] isBlock]} {
        set pin_name [string map {[ _ ] _} [[$output getMTerm] getName]]
        set name     "[$inst getName]_${pin_name}drive"
        set location [outside_pin $inst $output]
    } else {
        set name     "[$inst getName]_drive"
        set location [$inst getLocation]
    }
    if {[$block findInst $name] ne "NULL"} {
        utl::warn FLW 118 "[$inst getName]/[[$output getMTerm] getName] is over a limit behind its own buffer $name"
        return 0
    }
    utl::info FLW 77 "[$inst getName]/[[$output getMTerm] getName]: buffered at the driver as $name"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set stub   [odb::dbNet_create $block ${name}_net]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    $output disconnect
    $output connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
    return 1
}

# The SRAMs' Liberty gives the output limit (64 fF) on the A_DOUT bus, and
# the flow's OpenSTA does not carry a bus's limit to its bits, so
# report_check_types never names these pins while sign-off does. Each
# macro output is therefore held here to its bus's limit read from the slow
# Liberty, less 10%: on the eco database of run release-1.1 the flow's
# extraction read bank 3's A_DOUT[59] at 68.36 fF where sign-off read 72.66
# fF on the same wires (run release-1.0), 6% more.
proc bus_limits {} {
    set limits [dict create]
    foreach lib $::corner_libs(slow) {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        if {![regexp {\mcell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} continue
        foreach {- bus limit} [regexp -all -inline {\mbus\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?max_capacitance\s*:\s*([0-9.eE+-]+)} $text] {
            dict set limits $cell $bus $limit
        }
    }
    return $limits
}

proc loaded_macro_outputs {margin} {
    set limits [bus_limits]
    set found  {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isPad] || ![[$inst getMaster] isBlock]} continue
        set cell [[$inst getMaster] getName]
        if {![dict exists $limits $cell]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^(\w+)\[} $pin -> bus] || ![dict exists $limits $cell $bus]} continue
            set net_name [[$iterm getNet] getName]
            sta::redirect_string_begin
            report_net -corner slow -digits 5 $net_name
            set report [sta::redirect_string_end]
            if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
                utl::error FLW 78 "no capacitance reported for $net_name"
            }
            if {$high eq ""} { set high $low }
            set limit [dict get $limits $cell $bus]
            if {$high > $limit * (1.0 - $margin)} {
                utl::info FLW 79 "[$inst getName]/$pin drives [format %.4f $high] pF against [format %.4f $limit] pF less [expr {round($margin * 100)}]%"
                lappend found [list $inst $net_name $iterm]
            }
        }
    }
    return $found
}

# Each driver of ENTRIES (instance, net, macro pin or "") gets its largest
# size, or a buffer where it has none; returns the two counts
# Whether repair_drivers would change anything for ENTRIES: a driver with a
# larger size, or one without its buffer yet
proc repairable {entries} {
    set block [ord::get_db_block]
    foreach entry $entries {
        lassign $entry inst net_name iterm
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
        if {$iterm eq "" && ![dict exists $::kept_size [$inst getName]] && [largest_drive [$inst getMaster]] ne ""} { return 1 }
        if {$iterm eq ""} {
            set name "[$inst getName]_drive"
        } else {
            set name "[$inst getName]_[string map {[ _ ] _} [[$iterm getMTerm] getName]]drive"
        }
        if {[$block findInst $name] eq "NULL"} { return 1 }
    }
    return 0
}

proc repair_drivers {entries} {
    set resized  0
    set buffered 0
    set handled  [dict create]
    foreach entry $entries {
        lassign $entry inst net_name iterm
        if {[dict exists $handled $net_name]} continue
        dict set handled $net_name 1
        set bigger ""
        if {$iterm eq "" && ![dict exists $::kept_size [$inst getName]]} { set bigger [largest_drive [$inst getMaster]] }
        if {$bigger ne ""} {
            $inst swapMaster $bigger
            incr resized
        } else {
            incr buffered [buffer_at_driver $inst $net_name $iterm]
        }
    }
    return [list $resized $buffered]
}

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

proc repair_setup_hold {} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -repair_tns 100
}

lassign [repair_drivers [concat [violating_drivers] [loaded_macro_outputs 0.10]]] resized buffered
utl::info FLW 76 "$resized drivers of slew or capacitance misses resized, $buffered buffered at the driver"
repair_setup_hold

# ------------------------------------------------------------------------------
# Legalisation and route
# ------------------------------------------------------------------------------

legalize_changed $masters
reroute eco_size $before
finish_stage eco_size

# ------------------------------------------------------------------------------
# Rounds on the rerouted result
# ------------------------------------------------------------------------------

# The new sizes and buffers load other nets, and rerouted wires come out a
# little longer. After the reroute, this stage's own extraction read
# fanout7933/X (sg13g2_buf_1) at 344 fF against 300 fF and the edges of
# _204919_/Y at 2.521 ns against 2.507 ns, as sign-off did, and the stage
# ended without repairing them (run release-1.1). Each round therefore reads the extraction with 10% more
# capacitance; every driver over a limit there gets its largest size or a
# buffer, setup and hold are repaired as above on the extraction itself, and
# the changed nets are routed again. Rounds go on until that look finds
# nothing or nothing that a size or a driver's buffer can change: in run
# release-1.3f, round 3 changed no driver, and the loop would have routed
# the same database again up to round 6. What is left is named; the
# eco_close stage buffers it at its loads. Each round's database is also
# kept as eco_size_ROUND.odb, since make deletes its target when it is
# stopped.
set margin      0.10
set round_limit 6
for {set round 1} {$round <= $round_limit + 1} {incr round} {
    read_scaled repaired [expr {1.0 + $margin}]
    set entries [concat [violating_drivers] [loaded_macro_outputs 0.0]]
    if {![llength $entries]} {
        utl::info FLW 86 "round $round: no driver over a slew or capacitance limit with [expr {round($margin * 100)}]% more capacitance"
        break
    }
    if {$round > $round_limit || ![repairable $entries]} {
        foreach entry $entries {
            lassign $entry inst net_name iterm
            set driver [$inst getName]
            if {$iterm ne ""} { append driver /[[$iterm getMTerm] getName] }
            utl::warn FLW 87 "over a limit with [expr {round($margin * 100)}]% more capacitance after [expr {$round - 1}] rounds: $driver on $net_name"
        }
        break
    }
    read_scaled repaired 1.0
    remove_fillers
    set masters [master_names]
    set before  [net_snapshot]
    global_route -start_incremental
    lassign [repair_drivers $entries] resized buffered
    utl::info FLW 88 "round $round: $resized drivers resized, $buffered buffered at the driver"
    repair_setup_hold
    legalize_changed $masters
    reroute eco_size_$round $before
    finish_stage eco_size
    file copy -force [stage_db eco_size] $build_dir/eco_size_$round.odb
}

sram_read_figures eco_size
