# ==============================================================================
# scan_stitch.tcl  -  eight scan chains ordered by placement
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage global_place

set db    [ord::get_db]
set block [ord::get_db_block]

set chain_count  8
set scan_inputs  {smp_data[0] smp_data[1] smp_data[2] smp_data[3] smp_data[4] smp_data[5] smp_data[6] smp_data[7]}
set scan_outputs {llr_data[0] llr_data[1] llr_data[2] llr_data[3] llr_data[4] llr_data[5] llr_valid llr_msb}
set column_width 40.0

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------

proc driver_of {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver eq "" ? "NULL" : $driver}]
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc master_of {inst} { return [[$inst getMaster] getName] }

proc is_scan_flop {inst} { return [regexp {^sg13g2_sdfr} [master_of $inst]] }

proc is_buffer {inst} { return [regexp {^sg13g2_(buf|dlygate)} [master_of $inst]] }

proc is_inverter {inst} { return [regexp {^sg13g2_inv} [master_of $inst]] }

proc pad_net {port pin} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] isPad]} { return [[[$iterm getInst] findITerm $pin] getNet] }
    }
    utl::error FLW 30 "port $port reaches no pad"
}

proc center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ------------------------------------------------------------------------------
# Clock domain of a flop
# ------------------------------------------------------------------------------

# The clock is traced back through buffers, inverters, clock gates and the
# clock mux's functional input to a pad or to a divider register. The key is
# that source and the edge that reaches the flop.
proc clock_key {flop} {
    set net    [[$flop findITerm CLK] getNet]
    set invert 0
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$net eq "NULL"} { return "none rise" }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "undriven rise" }
        set inst [$driver getInst]
        set master [master_of $inst]
        if {[$inst isPad]} {
            set port [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
            break
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[is_inverter $inst]} {
            set net [[$inst findITerm A] getNet]
            set invert [expr {!$invert}]
        } elseif {[regexp {gcp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_mux2} $master]} {
            set net [[$inst findITerm A0] getNet]
        } else {
            set port "[$inst getName]"
            break
        }
    }
    return [list $port [expr {$invert ? "fall" : "rise"}]]
}

# ------------------------------------------------------------------------------
# Scan flops and their domains
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend flops $inst
        set key($inst) [clock_key $inst]
    }
}
utl::info FLW 31 "[llength $flops] scan flops"

proc source_flop {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {[is_scan_flop $inst] || [$inst isPad]} { return $inst }
        if {![is_buffer $inst]} { return NULL }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# A synchronizer's first stage (cpmd_sync's first_stage, or any flop that
# takes a foreign signal and feeds one flop alone) stays just ahead of its
# second stage, so that no chain ends on a first stage and no first stage
# feeds another flop's scan input.
set second {}
foreach flop $flops {
    set loads [loads_of [[$flop findITerm Q] getNet]]
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {![is_scan_flop $next] || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    if {$key($next) ne $key($flop)} continue
    if {[regexp {\.first_stage\$} [$flop getName]]} {
        dict set second $flop $next
        continue
    }
    set from [source_flop [[$flop findITerm D] getNet]]
    if {$from eq "NULL"} continue
    if {[$from isPad] || $key($from) ne $key($flop)} { dict set second $flop $next }
}
utl::info FLW 32 "[dict size $second] synchronizer first stages kept with their second stage"

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

# Each chain starts at the capture flop of its scan-in pin and ends at the
# output register of its scan-out pin, where those exist.
proc capture_flop {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach n $frontier {
            foreach load [loads_of $n] {
                set inst [$load getInst]
                if {[is_scan_flop $inst] && [[$load getMTerm] getName] eq "D"} { return $inst }
                if {[is_buffer $inst]} { lappend next [[$inst findITerm X] getNet] }
            }
        }
        set frontier $next
    }
    return NULL
}

# The tie-low in the scan-out wrapper, the pins of this pad's path that it
# drives, and the register behind the other leg
proc output_path {net} {
    set tie NULL
    set flop NULL
    set legs {}
    set frontier [list [list $net NULL]]
    for {set depth 0} {$depth < 5} {incr depth} {
        set next {}
        foreach entry $frontier {
            lassign $entry n pin
            set driver [driver_of $n]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[master_of $inst] eq "sg13g2_tielo"} {
                if {$tie eq "NULL"} { set tie $inst }
                if {$inst eq $tie} { lappend legs $pin }
            } elseif {[is_scan_flop $inst]} {
                if {$flop eq "NULL"} { set flop $inst }
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [list [$iterm getNet] $iterm] }
                }
            }
        }
        set frontier $next
    }
    return [list $tie $legs $flop]
}

set taken {}
for {set k 0} {$k < $chain_count} {incr k} {
    set scan_in_net($k) [pad_net [lindex $scan_inputs $k] p2c]
    set head($k) [capture_flop $scan_in_net($k)]
    lassign [output_path [pad_net [lindex $scan_outputs $k] c2p]] tie($k) legs($k) tail($k)
    if {$tie($k) eq "NULL"} { utl::error FLW 33 "no tie-low found behind [lindex $scan_outputs $k]" }
    foreach end [list $head($k) $tail($k)] {
        if {$end ne "NULL"} {
            if {[dict exists $taken $end] || [dict exists $second $end] || $end in [dict values $second]} { utl::error FLW 34 "[$end getName] ends two chains or splits a synchronizer" }
            dict set taken $end 1
        }
    }
}

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

# Flops are dealt out by height into eight bands, one chain each, so that
# chain k runs from the k-th scan-in pad to the k-th scan-out pad.
set units {}
foreach flop $flops {
    if {[dict exists $taken $flop]} continue
    if {[lsearch -exact [dict values $second] $flop] >= 0} continue
    set members [list $flop]
    if {[dict exists $second $flop]} { lappend members [dict get $second $flop] }
    lassign [center $flop] x y
    lappend units [list $y $x $members]
}
set units [lsort -real -index 0 $units]

set total [llength $flops]
for {set k 0} {$k < $chain_count} {incr k} {
    set room($k) [expr {$total / $chain_count + ($k < $total % $chain_count ? 1 : 0)}]
    foreach end [list $head($k) $tail($k)] { if {$end ne "NULL"} { incr room($k) -1 } }
    set band($k) {}
}

# A synchronizer pair that overfills a band waits for the next one
set k 0
set pending {}
foreach unit $units {
    lappend pending $unit
    set kept {}
    foreach candidate $pending {
        set size [llength [lindex $candidate 2]]
        while {$k < $chain_count - 1 && $room($k) == 0} { incr k }
        if {$size <= $room($k) || $k == $chain_count - 1} {
            lappend band($k) $candidate
            incr room($k) -$size
        } else {
            lappend kept $candidate
        }
    }
    set pending $kept
}
foreach candidate $pending {
    for {set j 0} {$j < $chain_count} {incr j} {
        if {$room($j) >= [llength [lindex $candidate 2]]} break
    }
    lappend band([expr {min($j, $chain_count - 1)}]) $candidate
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Within a chain, flops of one clock and edge stay together, and the groups
# run from west to east. Each group is walked in columns, up and down in turn.
proc chain_order {units} {
    set groups {}
    foreach unit $units {
        dict lappend groups $::key([lindex $unit 2 0]) $unit
    }
    set ranked {}
    dict for {name members} $groups {
        set sum 0.0
        foreach unit $members { set sum [expr {$sum + [lindex $unit 1]}] }
        lappend ranked [list [expr {$sum / [llength $members]}] $name]
    }
    set order {}
    foreach entry [lsort -real -index 0 $ranked] {
        set walk {}
        foreach unit [dict get $groups [lindex $entry 1]] {
            lassign $unit y x members
            set column [expr {int(floor($x / $::column_width))}]
            set height [expr {$column % 2 ? -$y : $y}]
            lappend walk [list $column $height $members]
        }
        foreach unit [lsort -integer -index 0 [lsort -real -index 1 $walk]] {
            lappend order {*}[lindex $unit 2]
        }
    }
    return $order
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set tie_high [$db findMaster sg13g2_tiehi]
set latch    [$db findMaster sg13g2_dllrq_1]

proc output_net {inst name} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create [ord::get_db_block] $name] }
    return [$iterm getNet]
}

# A lockup latch is open while the previous flop's clock is low, so it holds
# the shifted bit for half a cycle of the clock that launched it.
proc add_lockup {previous k index} {
    set block [ord::get_db_block]
    set name  "scan_lockup_${k}_$index"
    set inst  [odb::dbInst_create $block $::latch $name]
    set tie   [odb::dbInst_create $block $::tie_high "${name}_tie"]
    set high  [odb::dbNet_create $block "${name}_high"]
    [$tie findITerm L_HI] connect $high
    [$inst findITerm RESET_B] connect $high
    [$inst findITerm D] connect [output_net $previous "${name}_d"]
    [$inst findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
    set q [odb::dbNet_create $block "${name}_q"]
    [$inst findITerm Q] connect $q
    set box [$previous getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $tie setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
    $tie setPlacementStatus PLACED
    return $q
}

# Shift cycles from scan-in to scan-out, counted in half cycles of the tester
# clock. A flop takes a bit at the first edge of its own kind after the bit
# arrives. A lockup latch opens half a cycle after the flop before it takes
# the bit, so where the edge changes the next flop waits one and a half
# cycles. The tester strobes each output just before the rising edge.
proc shift_cycles {edges} {
    set time 0
    foreach edge $edges {
        if {$edge eq "latch"} {
            incr time
            continue
        }
        set parity [expr {$edge eq "rise" ? 0 : 1}]
        incr time
        if {$time % 2 != $parity} { incr time }
    }
    return [expr {$time / 2}]
}

set map [open $build_dir/scan_chains.map w]
puts $map "# chain  position  instance  clock  edge"

set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
    set order [chain_order $band($k)]
    if {$head($k) ne "NULL"} { set order [linsert $order 0 $head($k)] }
    if {$tail($k) ne "NULL"} { lappend order $tail($k) }
    set length($k) [llength $order]

    set previous NULL
    set index 0
    set position 0
    set edges {}
    foreach flop $order {
        if {$previous eq "NULL"} {
            set source $scan_in_net($k)
        } elseif {$key($previous) ne $key($flop)} {
            set source [add_lockup $previous $k $index]
            puts $map [format "%d  %5d  %s  %s  %s" $k $position "scan_lockup_${k}_$index" {*}$key($previous)]
            lappend edges latch
            incr position
            incr index
            incr lockups
        } else {
            set source [output_net $previous "scan_${k}_$position"]
        }
        [$flop findITerm SCD] connect $source
        puts $map [format "%d  %5d  %s  %s  %s" $k $position [$flop getName] {*}$key($flop)]
        lappend edges [lindex $key($flop) 1]
        incr position
        set previous $flop
    }
    set cycles($k) [shift_cycles $edges]

    # The output mux's scan leg moves from the tie to the last flop; a tie
    # shared with other pads stays until its last leg has moved
    set tie_net [[$tie($k) findITerm L_LO] getNet]
    set last_net [output_net $previous "scan_out_$k"]
    foreach leg $legs($k) {
        $leg disconnect
        $leg connect $last_net
    }
    if {![llength [loads_of $tie_net]]} {
        odb::dbInst_destroy $tie($k)
        odb::dbNet_destroy $tie_net
    }
}

# Shift lengths for the tester, after the chains
for {set k 0} {$k < $chain_count} {incr k} {
    puts $map [format "# chain %d  flops %d  shift_cycles %d" $k $length($k) $cycles($k)]
}
close $map

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set lengths [lmap k [lsort -integer [array names length]] { set length($k) }]
utl::info FLW 35 "chains of [join $lengths {, }] flops with $lockups lockup latches"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    utl::error FLW 36 "chains differ by more than one flop: $lengths"
}

# Lockups and their ties start on their flops. The register bands along the
# SRAM pins leave the channels full, and seven wrapper cells found no site
# within 100 um there (run place-6), so the wider second pass may serve.
legalize

connect_supplies
save_stage scan_stitch
