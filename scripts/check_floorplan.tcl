# ==============================================================================
# check_floorplan.tcl  -  layout against floorplan and scan targets
# ==============================================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set database    $::env(DB)
set chain_map   [expr {[info exists ::env(CHAIN_MAP)] ? $::env(CHAIN_MAP) : ""}]

source $project_dir/scripts/layout_common.tcl

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Before repair the cells fill 44.7% of the outline of the second freeze
# (run place-6), and the final layout must stay at 53% or less
set utilization_min   40.0
set utilization_max   53.0
set halo              10.0
set edge_gap          20.0
set channel_min       55.0
set channel_max       85.0
set chain_count       8
set scan_outputs      {llr_data[0] llr_data[1] llr_data[2] llr_data[3] llr_data[4] llr_data[5] llr_valid llr_msb}
set signal_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers     {Metal1 Metal4 Metal5 TopMetal1 TopMetal2}
set notch_layers      {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Bookkeeping
# ------------------------------------------------------------------------------

set passed 0
set failed 0

proc result {ok name detail} {
    if {$ok} {
        incr ::passed
        puts "PASS  $name  $detail"
    } else {
        incr ::failed
        puts "FAIL  $name  $detail"
    }
}

# A check that stops on an error fails
proc check {name body} {
    set start [clock milliseconds]
    if {[catch {uplevel 1 $body} message]} {
        result 0 $name "could not run: $message"
    }
    if {[info exists ::env(CHECK_TIMES)]} { puts "      $name took [expr {[clock milliseconds] - $start}] ms" }
}

if {![file exists $database]} {
    puts "FAIL  database  $database does not exist"
    puts "check_floorplan: 0 passed, 1 failed"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_of {object} { return [corners_of [$object getBBox]] }

# ------------------------------------------------------------------------------
# Objects
# ------------------------------------------------------------------------------

set core [corners_of [$block getCoreArea]]
lassign $core core_x1 core_y1 core_x2 core_y2
set notch [list [expr {$core_x1 + ($core_x2 - $core_x1) / 2}] [expr {$core_y1 + ($core_y2 - $core_y1) * 2 / 3}] $core_x2 $core_y2]

set macros {}
set cells  {}
set pads   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isPad] || [$inst isPad]} {
        lappend pads $inst
    } elseif {[$master isCore] || [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
        lappend cells $inst
    }
}

set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend hard_blockages [box_of $blockage] }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Cells over the core less the notch, the SRAMs with their halos and the
# parts that hard blockages keep empty
check utilization {
    set kept [list $notch]
    foreach macro $macros { lappend kept [clip [grow [box_of $macro] [expr {round($halo * $dbu)}]] $core] }
    foreach box $hard_blockages { lappend kept [clip $box $core] }
    set core_area [expr {double($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
    set reachable [expr {$core_area - [union_area $kept]}]
    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set percent [expr {100.0 * $cell_area / $reachable}]
    result [expr {$percent >= $utilization_min && $percent <= $utilization_max}] utilization \
        [format "%.1f%% (%.0f of %.0f um2 reachable, target %.1f to %.1f%%)" $percent \
            [expr {$cell_area / $dbu / $dbu}] [expr {$reachable / $dbu / $dbu}] $utilization_min $utilization_max]
}

# ------------------------------------------------------------------------------
# Notch and keep-outs
# ------------------------------------------------------------------------------

check notch_cells {
    set inside {}
    foreach inst [concat $cells $macros] {
        if {[$inst isPlaced] && [overlaps [box_of $inst] $notch]} { lappend inside [$inst getName] }
    }
    result [expr {[llength $inside] == 0}] notch_cells "[llength $inside] instances on the notch [lrange $inside 0 4]"
}

check notch_blockages {
    set covered 0
    foreach box $hard_blockages { if {$box eq $notch} { set covered 1 } }
    set missing {}
    foreach layer $signal_layers {
        set found 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer && [corners_of $box] eq $notch} { set found 1 }
        }
        if {!$found} { lappend missing $layer }
    }
    result [expr {$covered && ![llength $missing]}] notch_blockages \
        "placement blockage [expr {$covered ? "present" : "missing"}], routing blockages missing on {$missing}"
}

# Layer and box of each routed segment of a net, vias left out
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes   {}
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set item     [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {[$shape isVia]} continue
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

check notch_wires {
    set found {}
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                set layer [[$shape getTechLayer] getName]
                if {$supply && $layer in $notch_layers} continue
                if {[overlaps [corners_of $shape] $notch]} { lappend found "[$net getName]/$layer" }
            }
        }
        if {!$supply} {
            foreach shape [wire_shapes $net] {
                if {[overlaps [lrange $shape 1 4] $notch]} { lappend found [$net getName] }
            }
        }
    }
    set found [lsort -unique $found]
    result [expr {[llength $found] == 0}] notch_wires "[llength $found] nets with wires on the notch below TopMetal1 [lrange $found 0 4]"
}

check keep_outs {
    set halos {}
    foreach macro $macros { lappend halos [grow [box_of $macro] [expr {round($halo * $dbu)}]] }
    set inside {}
    foreach inst $cells {
        if {![$inst isPlaced]} continue
        set box [box_of $inst]
        foreach keep [concat $halos $hard_blockages] {
            if {[overlaps $box $keep]} { lappend inside [$inst getName]; break }
        }
    }
    result [expr {[llength $inside] == 0}] keep_outs "[llength $inside] cells in SRAM halos or blockages [lrange $inside 0 4]"
}

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

check pad_sides {
    set problems {}
    set io_pads {}
    foreach side {west north east south} {
        foreach kind {all vdd vss iovdd iovss} { set count($side,$kind) 0 }
    }
    foreach inst $pads {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_IOPad(\w*)$} $master -> kind]} continue
        lappend io_pads $inst
        set side [side_of $inst]
        incr count($side,all)
        set kind [string tolower $kind]
        if {$kind in {vdd vss iovdd iovss}} { incr count($side,$kind) }
    }
    foreach side {west north east south} {
        lassign $side_pads($side) want_all want_core want_io
        if {$count($side,all) != $want_all} { lappend problems "$side has $count($side,all) pads, not $want_all" }
        if {$count($side,vdd) != $want_core || $count($side,vss) != $want_core} {
            lappend problems "$side has $count($side,vdd) VDD and $count($side,vss) VSS pads, not $want_core pairs"
        }
        if {$count($side,iovdd) != $want_io || $count($side,iovss) != $want_io} {
            lappend problems "$side has $count($side,iovdd) IOVDD and $count($side,iovss) IOVSS pads, not $want_io pairs"
        }
    }
    foreach side {west east south} {
        foreach pattern $port_side($side) {
            foreach bterm [$block getBTerms] {
                if {![string match $pattern [$bterm getName]]} continue
                foreach iterm [[$bterm getNet] getITerms] {
                    if {[[$iterm getInst] isPad] && [side_of [$iterm getInst]] ne $side} {
                        lappend problems "[$bterm getName] is not on the $side side"
                    }
                }
            }
        }
    }
    result [expr {[llength $problems] == 0}] pad_sides [expr {[llength $problems] ? [join $problems "; "] : "[llength $io_pads] pads, sides and supply pairs as planned"}]
}

# A supply pad never abuts another pad
check supply_fillers {
    set abutting {}
    foreach inst $pads {
        if {![regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[$inst getMaster] getName]]} continue
        foreach other $pads {
            if {$other eq $inst || ![regexp {^sg13g2_IOPad} [[$other getMaster] getName]]} continue
            if {[overlaps [grow [box_of $inst] 1] [box_of $other]]} { lappend abutting "[$inst getName]/[$other getName]" }
        }
    }
    result [expr {[llength $abutting] == 0}] supply_fillers "[llength $abutting] supply pads abut another pad [lrange $abutting 0 3]"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

check macro_placement {
    set problems {}
    set gap [expr {round($edge_gap * $dbu) - 1}]
    foreach macro $macros {
        set name [$macro getName]
        set orient [$macro getOrient]
        if {$orient ni {R0 MX}} { lappend problems "$name is $orient" }
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is [$macro getPlacementStatus]" }
        lassign [box_of $macro] x1 y1 x2 y2
        if {$x1 - $core_x1 < $gap || $y1 - $core_y1 < $gap || $core_x2 - $x2 < $gap || $core_y2 - $y2 < $gap} {
            lappend problems "$name is closer than $edge_gap um to the core edge"
        }
        foreach other $macros {
            if {$other ne $macro && [overlaps [grow [box_of $macro] [expr {round($halo * $dbu)}]] [box_of $other]]} {
                lappend problems "$name halo meets [$other getName]"
            }
        }
    }
    result [expr {[llength $problems] == 0}] macro_placement [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "[llength $macros] SRAMs unrotated, fixed, clear of edges and each other"}]
}

# Each pair faces its pin edges across one channel: the lower bank mirrored
check bank_pairs {
    set problems {}
    foreach {lower upper} {0 1 2 3 4 5 6 7} {
        set low [$block findInst "u_core.u_ref_bank_$lower.u_sram"]
        set high [$block findInst "u_core.u_ref_bank_$upper.u_sram"]
        if {$low eq "NULL" || $high eq "NULL"} { lappend problems "banks $lower and $upper not found"; continue }
        lassign [box_of $low] lx1 ly1 lx2 ly2
        lassign [box_of $high] hx1 hy1 hx2 hy2
        set channel [um [expr {$hy1 - $ly2}]]
        if {[$low getOrient] ne "MX" || [$high getOrient] ne "R0"} { lappend problems "banks $lower/$upper are [$low getOrient]/[$high getOrient], not MX/R0" }
        if {$lx1 != $hx1} { lappend problems "banks $lower/$upper are not aligned" }
        if {$channel < $channel_min || $channel > $channel_max} { lappend problems "banks $lower/$upper channel $channel um" }
    }
    result [expr {[llength $problems] == 0}] bank_pairs [expr {[llength $problems] ? [join $problems "; "] : "four facing pairs with channels of $channel_min to $channel_max um"}]
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

check routing_layers {
    set problems {}
    set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    if {[lsearch $signal_layers $top] < 0} { lappend problems "signal routing reaches $top" }
    set settings [read [open $project_dir/flow/settings.tcl]]
    if {![regexp {set max_signal_layer\s+(\S+)} $settings -> flow_top] || $flow_top ne [lindex $signal_layers end]} {
        lappend problems "the flow's top signal layer is not [lindex $signal_layers end]"
    }
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        set allowed [expr {$supply ? $supply_layers : $signal_layers}]
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                set layer [[$shape getTechLayer] getName]
                if {$layer ni $allowed} { lappend problems "[$net getName] on $layer"; break }
            }
        }
        if {!$supply} {
            foreach shape [wire_shapes $net] {
                if {[lindex $shape 0] ni $signal_layers} { lappend problems "[$net getName] above [lindex $signal_layers end]"; break }
            }
        }
    }
    set problems [lsort -unique $problems]
    result [expr {[llength $problems] == 0}] routing_layers [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "signals on Metal1 to $top, supply on [join $supply_layers {, }]"}]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc driver_of {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver eq "" ? "NULL" : $driver}]
}

proc master_of {inst} { return [[$inst getMaster] getName] }

proc clock_key {flop pin} {
    set net [[$flop findITerm $pin] getNet]
    set invert 0
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [master_of $inst]
        if {[$inst isPad]} { return [list [$inst getName] [expr {$invert ? "fall" : "rise"}]] }
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv} $master]} {
            set net [[$inst findITerm A] getNet]
            set invert [expr {!$invert}]
        } elseif {[regexp {gcp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_mux2} $master]} {
            set net [[$inst findITerm A0] getNet]
        } else {
            return [list [$inst getName] [expr {$invert ? "fall" : "rise"}]]
        }
    }
    return {none rise}
}

proc scan_port_net {port pin} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] isPad]} { return [[[$iterm getInst] findITerm $pin] getNet] }
    }
    return NULL
}

# The nets within a few gates ahead of a scan-out pad
proc output_cone {port} {
    set cone {}
    set frontier [list [scan_port_net $port c2p]]
    for {set depth 0} {$depth < 5} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            dict set cone [$net getName] 1
            set driver [driver_of $net]
            if {$driver eq "NULL" || [regexp {^sg13g2_s?dfr} [master_of [$driver getInst]]]} continue
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set frontier $next
    }
    return $cone
}

# Repair buffers, and on a routed database the delay cells after lockup
# latches, pass a scan path on unchanged. Antenna diodes load its nets but
# carry no signal.
proc is_repeater {inst} { return [regexp {^sg13g2_(buf|dlygate)} [master_of $inst]] }

proc is_diode {inst} { return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}] }

# The nets that a net reaches through repeaters, itself included
proc repeated_nets {net} {
    set found    [dict create]
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach n $frontier {
            if {$n eq "NULL" || [dict exists $found $n]} continue
            dict set found $n 1
            foreach iterm [$n getITerms] {
                if {[[$iterm getMTerm] getName] eq "A" && [is_repeater [$iterm getInst]]} {
                    lappend next [[[$iterm getInst] findITerm X] getNet]
                }
            }
        }
        set frontier $next
    }
    return [dict keys $found]
}

# The scan flop or lockup latch that a net feeds. The whole repeater tree is
# searched, because a functional output can reach the next scan input six
# buffers down (bank 4's rd_data[29] in chain 6 after repair).
proc next_in_chain {net} {
    foreach n [repeated_nets $net] {
        foreach iterm [$n getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SCD" || ($pin eq "D" && [master_of $inst] eq "sg13g2_dllrq_1")} { return $inst }
        }
    }
    return NULL
}

check scan_chains {
    set problems {}
    set flops 0
    set plain {}
    foreach inst $cells {
        set master [master_of $inst]
        if {[regexp {^sg13g2_sdfr} $master]} { incr flops }
        if {[regexp {^sg13g2_dfr} $master]} { lappend plain [$inst getName] }
    }
    if {[llength $plain]} { lappend problems "[llength $plain] flops without scan [lrange $plain 0 2]" }

    set lengths {}
    set seen 0
    set lockups 0
    for {set k 0} {$k < $chain_count} {incr k} {
        set net [scan_port_net "smp_data\[$k\]" p2c]
        set order {}
        set previous NULL
        while {1} {
            set next [next_in_chain $net]
            if {$next eq "NULL"} break
            if {[master_of $next] eq "sg13g2_dllrq_1"} {
                incr lockups
                set latch_key [clock_key $next GATE_N]
                if {$previous eq "NULL" || $latch_key ne [clock_key $previous CLK]} { lappend problems "chain $k: [$next getName] is not clocked with the flop before it" }
                set net [[$next findITerm Q] getNet]
                set previous_key $latch_key
                set latched 1
                continue
            }
            if {$previous ne "NULL" && ![info exists latched] && [clock_key $previous CLK] ne [clock_key $next CLK]} {
                lappend problems "chain $k: no lockup between [$previous getName] and [$next getName]"
            }
            unset -nocomplain latched
            lappend order $next
            set previous $next
            set net [[$next findITerm Q] getNet]
            if {[llength $order] > 100000} { lappend problems "chain $k loops"; break }
        }
        lappend lengths [llength $order]
        incr seen [llength $order]
        if {![llength $order]} { lappend problems "chain $k is empty"; continue }
        set last [lindex $order end]
        if {[regexp {\.first_stage\$} [$last getName]]} { lappend problems "chain $k ends on a synchronizer first stage" }
        if {![dict exists [output_cone [lindex $scan_outputs $k]] [$net getName]]} {
            lappend problems "chain $k does not reach [lindex $scan_outputs $k]"
        }
        foreach inst $order {
            if {[regexp {\.first_stage\$} [$inst getName]]} {
                set position [lsearch -exact $order $inst]
                set after [lindex $order [expr {$position + 1}]]
                set load_names [lmap i [[[$inst findITerm Q] getNet] getITerms] { [$i getInst] getName }]
                if {$after eq "" || [$after getName] ni $load_names} { lappend problems "chain $k: [$inst getName] is not followed by its second stage" }
            }
        }
        set chain_order($k) [lmap inst $order { $inst getName }]
    }
    if {$seen != $flops} { lappend problems "chains hold $seen of $flops scan flops" }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} { lappend problems "lengths $lengths differ by $spread" }

    if {$chain_map ne ""} {
        set listed {}
        set handle [open $chain_map]
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
            lassign [regexp -all -inline {\S+} $line] chain position name
            if {![string match scan_lockup_* $name]} { dict lappend listed $chain $name }
        }
        close $handle
        for {set k 0} {$k < $chain_count} {incr k} {
            if {![dict exists $listed $k] || [dict get $listed $k] ne $chain_order($k)} { lappend problems "chain $k differs from [file tail $chain_map]" }
        }
    }
    result [expr {[llength $problems] == 0}] scan_chains [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "$chain_count chains of [join $lengths {, }] flops, $lockups lockup latches"}]
}

# Every load of a lockup latch, followed through repeaters and with antenna
# diodes left aside, is a scan data pin of a flop whose scan enable is the
# scan_en pin, so the func and bist modes can drop paths from the latches
# while scan_en is held at 0
proc enable_net {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf} [master_of $inst]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

check lockup_loads {
    set problems {}
    set latches 0
    set scan_en [scan_port_net scan_en p2c]
    foreach inst $cells {
        if {![string match scan_lockup_* [$inst getName]] || [master_of $inst] ne "sg13g2_dllrq_1"} continue
        incr latches
        foreach net [repeated_nets [[$inst findITerm Q] getNet]] {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {[is_diode $load] || ($pin eq "A" && [is_repeater $load])} continue
                if {$pin ne "SCD"} {
                    lappend problems "[$inst getName] drives [$load getName]/$pin"
                } elseif {[enable_net [[$load findITerm SCE] getNet]] ne $scan_en} {
                    lappend problems "[$load getName] takes its scan enable from elsewhere"
                }
            }
        }
    }
    if {!$latches} { lappend problems "no lockup latch found" }
    result [expr {[llength $problems] == 0}] lockup_loads [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "$latches lockup latches feed only scan data pins under scan_en"}]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
