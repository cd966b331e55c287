# ==============================================================================
# measure.tcl  -  layout targets that sign-off does not measure
# ==============================================================================

set script_path [file normalize [info script]]
source [file join [file dirname $script_path] .. flow settings.tcl]
source [file join [file dirname $script_path] layout_common.tcl]

set database [file normalize [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/final/$design.odb"}]]
set report   [file normalize [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/reports/measure.rpt"}]]
set part     [expr {[info exists ::env(MEASURE_PART)] ? $::env(MEASURE_PART) : "main"}]
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set utilization_min 45.0
set utilization_max 53.0
set halo            10.0
set core_pads       5
set ir_limit_pct    2.0
set signal_ports    40

set supply_kind(sg13g2_IOPadVdd)   vdd
set supply_kind(sg13g2_IOPadVss)   vss
set supply_kind(sg13g2_IOPadIOVdd) iovdd
set supply_kind(sg13g2_IOPadIOVss) iovss

set clocks  {clk div_clk ring_clk tck}
set corners {slow fast}

# BIST groups in the order the engine tests them
set bist_groups {
    {u_core.u_sample_store u_core.u_llr_reorder}
    {u_core.u_ref_bank_0   u_core.u_ref_bank_1}
    {u_core.u_ref_bank_2   u_core.u_ref_bank_3}
    {u_core.u_ref_bank_4   u_core.u_ref_bank_5}
    {u_core.u_ref_bank_6   u_core.u_ref_bank_7}
}
set wrappers [concat {*}$bist_groups]

# Toggles per core cycle of every register of the engine, the collars, the
# active wrappers and the divider, and of the active macros' read data
set bist_activity 0.5

set typical_supply 1.20
set typical_libs [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach sram $srams { lappend typical_libs [kit_view lib/${sram}_typ_1p20V_25C.lib] }

# ------------------------------------------------------------------------------
# Common
# ------------------------------------------------------------------------------

proc write_part {path lines} {
    set handle [open $path w]
    foreach line $lines { puts $handle $line }
    close $handle
}

# Most register clock pins on one net: without a tree every sink of a clock
# hangs on one net
proc largest_clock_fanout {} {
    set fanout 0
    foreach pin [all_registers -clock_pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set name [get_full_name $net]
        if {![info exists seen($name)]} {
            set seen($name) [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        }
        set fanout [expr {max($fanout, $seen($name))}]
    }
    return $fanout
}

proc load_session {libs sdc} {
    read_db $::database
    foreach lib $libs { read_liberty $lib }
    read_sdc $sdc
    source $::platform/setRC.tcl
}

# ==============================================================================
# Clock arrivals at one corner
# ==============================================================================

# Latency of the edge that triggers each sink, from the clock's edge at its
# pin, for every register and SRAM clock pin of each clock. The divided clock
# counts from the clk pin, through the divider, like its source latency. The
# mode's derates are taken off, because they are a margin of the timing
# checks and not a property of the tree.
proc measure_clocks {corner out} {
    load_session $::corner_libs($corner) $::project_dir/constraints/func.sdc
    unset_timing_derate

    # Clock nets get wire parasitics only once they are propagated
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::find_timing_cmd 1

    # Every register clock pin, and of each SRAM the A_CLK pin alone
    set sinks {}
    set sram_pins {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
            lappend sinks $pin
        } elseif {[get_property $pin lib_pin_name] eq "A_CLK"} {
            lappend sram_pins [get_full_name $pin]
        }
    }
    foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        set name [get_full_name $inst]/A_CLK
        if {$name ni $sram_pins} { lappend sram_pins $name }
    }
    foreach name $sram_pins { lappend sinks [get_pins $name] }

    # Each sink joins every clock that reaches it
    foreach clock $::clocks {
        set latencies($clock) {}
        set names($clock) {}
        set srams($clock) 0
    }
    foreach pin $sinks {
        set vertex [lindex [sta::Pin_vertices $pin] 0]
        set iterator [$vertex path_iterator rise max]
        set reached {}
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {![regexp {[\^v]max (\S+) ([\^v])} [$path tag] -> clock edge]} continue
            if {![info exists waveform($clock)]} { set waveform($clock) [[get_clocks $clock] waveform] }
            set edge_time [lindex $waveform($clock) [expr {$edge eq "^" ? 0 : 1}]]
            set value [expr {([$path arrival] - $edge_time) * 1e9}]
            if {![dict exists $reached $clock] || $value > [dict get $reached $clock]} { dict set reached $clock $value }
        }
        $iterator finish
        if {![dict size $reached]} { error "no clock reaches [get_full_name $pin]" }
        dict for {clock latency} $reached {
            if {![info exists latencies($clock)]} continue
            lappend latencies($clock) $latency
            lappend names($clock) [get_full_name $pin]
            if {[get_full_name $pin] in $sram_pins} { incr srams($clock) }
        }
    }

    set lines [list "clock_tree_fanout_$corner [largest_clock_fanout]"]
    foreach clock $::clocks {
        if {![llength $latencies($clock)]} { error "$clock reaches no register" }
        set low  [tcl::mathfunc::min {*}$latencies($clock)]
        set high [tcl::mathfunc::max {*}$latencies($clock)]
        set first [lindex $names($clock) [lsearch -exact -real $latencies($clock) $low]]
        set last  [lindex $names($clock) [lsearch -exact -real $latencies($clock) $high]]
        set mean [expr {[tcl::mathop::+ {*}$latencies($clock)] / [llength $latencies($clock)]}]
        set key clock_${clock}_$corner
        lappend lines \
            [format "%s_sinks %d" $key [llength $latencies($clock)]] \
            [format "%s_sram_pins %d" $key $srams($clock)] \
            [format "%s_min_ns %.3f" $key $low] \
            [format "%s_max_ns %.3f" $key $high] \
            [format "%s_mean_ns %.3f" $key $mean] \
            [format "%s_spread_ns %.3f" $key [expr {$high - $low}]] \
            "${key}_earliest_sink $first" \
            "${key}_latest_sink $last"
    }
    write_part $out $lines
}

# ==============================================================================
# Static drop at BIST activity, typical corner
# ==============================================================================

# Access energy per cycle of a BIST access from the macro's Liberty: the
# A_BIST_CLK rise energy of a write and of a read, in pJ
proc access_energy {lib} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set start [string first "pin(A_BIST_CLK)" $text]
    if {$start < 0} { error "no A_BIST_CLK in $lib" }
    set block [string range $text $start [expr {$start + 6000}]]
    set energy {}
    foreach {match when value} [regexp -all -inline {when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(\s*([0-9.eE+-]+)\s*\)} $block] {
        dict set energy [string map {" " ""} $when] $value
    }
    set write "A_BIST_MEN&A_BIST_WEN&!A_BIST_REN"
    set read  "A_BIST_MEN&!A_BIST_WEN&A_BIST_REN"
    if {![dict exists $energy $write] || ![dict exists $energy $read]} { error "no BIST access energy in $lib" }
    return [list [dict get $energy $write] [dict get $energy $read]]
}

proc instance_power {name} {
    return [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]
}

# Sources at each core supply pad of the net: its pin on TopMetal2 at the
# die edge, where the bond pad lands
proc write_sources {net master pin volts path} {
    set block [ord::get_db_block]
    lassign [corners_of [$block getDieArea]] x1 y1 x2 y2
    set handle [open $path w]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set best {}
        foreach pair [[$inst findITerm $pin] getGeometries] {
            lassign $pair layer box
            if {[$layer getName] ne "TopMetal2"} continue
            set edge [expr {min([$box xMin] - $x1, [$box yMin] - $y1, $x2 - [$box xMax], $y2 - [$box yMax])}]
            if {$best eq "" || $edge < [lindex $best 0]} {
                set best [list $edge [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
        }
        if {$best eq ""} { error "[$inst getName] has no $pin pin on TopMetal2" }
        puts $handle [format "%.3f,%.3f,70.0,%.3f" [lindex $best 1] [lindex $best 2] $volts]
        incr count
    }
    close $handle
    if {!$count} { error "no $master pads on $net" }
}

# Worst drop over the instance supply pins, in mV
proc worst_drop {path volts} {
    set handle [open $path]
    gets $handle
    set worst 0.0
    set where ""
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs($volts - [lindex $fields 5]) * 1000.0}]
        if {$drop > $worst} { set worst $drop; set where [lindex $fields 0] }
    }
    close $handle
    if {$where eq ""} { error "no voltages in $path" }
    return [list $worst $where]
}

proc set_activity {pins density duty} {
    if {[llength $pins]} { set_power_activity -pins $pins -density $density -duty $duty }
}

proc measure_ir {out} {
    load_session $::typical_libs $::project_dir/constraints/bist.sdc
    set lines {}
    set block [ord::get_db_block]

    # Without a tree, every sink would sit on one unbuffered net
    if {[largest_clock_fanout] > 64} {
        lappend lines "ir_bist_clocks ideal"
    } else {
        set_propagated_clock [all_clocks]
        lappend lines "ir_bist_clocks propagated"
    }
    estimate_parasitics -placement

    set period  [get_property [get_clocks clk] period]
    set density [expr {$::bist_activity / $period}]

    # Only the engine moves: the detector is held in reset, and the inputs
    # and every SRAM control pin are quiet, so the macros' own tables add
    # nothing beyond leakage
    set_power_activity -global -density 0 -duty 0
    set_power_activity -input  -density 0 -duty 0
    set sram_inputs {}
    set sram_outputs {}
    foreach wrapper $::wrappers {
        set inst [get_cells -quiet $wrapper.u_sram]
        if {$inst eq ""} { error "no macro $wrapper.u_sram" }
        foreach pin [get_pins -of_objects $inst] {
            set name [get_property $pin lib_pin_name]
            set direction [get_property $pin direction]
            if {$direction eq "input" && $name ni {A_CLK A_BIST_CLK}} { lappend sram_inputs $pin }
            if {$direction eq "output"} { dict lappend sram_outputs $wrapper $pin }
        }
    }
    set_activity $sram_inputs 0 0

    set always {}
    set registers {}
    foreach pin [all_registers -output_pins] {
        set name [get_full_name $pin]
        if {[regexp {^u_core\.(u_bist|u_clock_gen)\.} $name] || [string match *.u_collar.* $name]} {
            lappend always $pin
        } else {
            foreach wrapper $::wrappers {
                if {[string match $wrapper.* $name]} { dict lappend registers $wrapper $pin }
            }
        }
    }
    set_activity $always $density 0.5

    # Pads draw from the IO ring, so their power is taken back out of the
    # core grid; psm adds user power to its own
    set pads {}
    foreach inst [$block getInsts] {
        if {[$inst isPad] && [get_cells -quiet [$inst getName]] ne ""} { lappend pads [$inst getName] }
    }

    write_sources VDD sg13g2_IOPadVdd vdd $::typical_supply $::report_dir/VDD.vsrc
    write_sources VSS sg13g2_IOPadVss vss 0.0 $::report_dir/VSS.vsrc
    set_pdnsim_net_voltage -net VDD -voltage $::typical_supply
    set_pdnsim_net_voltage -net VSS -voltage 0.0

    set frequency_mhz [expr {1e3 / $period}]
    set worst(vdd) {0 "" ""}
    set worst(vss) {0 "" ""}
    set worst_power 0.0
    set index 0
    foreach group $::bist_groups {
        foreach wrapper $::wrappers {
            set active [expr {$wrapper in $group}]
            set_activity [dict get $registers $wrapper] [expr {$active ? $density : 0}] [expr {$active ? 0.5 : 0}]
            set_activity [dict get $sram_outputs $wrapper] [expr {$active ? $density : 0}] [expr {$active ? 0.5 : 0}]
        }
        sta::find_timing_cmd 1

        # March C- makes five reads and five writes per address, one access
        # per cycle
        set access_mw 0.0
        foreach wrapper $::wrappers {
            set power 0.0
            if {$wrapper in $group} {
                set master [get_property [get_cells $wrapper.u_sram] ref_name]
                lassign [access_energy [kit_view lib/${master}_typ_1p20V_25C.lib]] write read
                set power [expr {($write + $read) / 2.0 * $frequency_mhz * 1e-3}]
            }
            set access_mw [expr {$access_mw + $power}]
            set_pdnsim_inst_power -inst $wrapper.u_sram -power [expr {$power * 1e-3}]
        }

        set pad_mw 0.0
        foreach pad $pads {
            set power [instance_power $pad]
            set pad_mw [expr {$pad_mw + $power * 1e3}]
            set_pdnsim_inst_power -inst $pad -power [expr {-$power}]
        }
        set design [sta::design_power [sta::cmd_scene]]
        set cells_mw [expr {[lindex $design 3] * 1e3 - $pad_mw}]
        set clock_mw [expr {[lindex $design 15] * 1e3}]
        set total_mw [expr {$cells_mw + $access_mw}]

        set key ir_bist_group$index
        lappend lines \
            [format "%s_sram_access_mw %.2f" $key $access_mw] \
            [format "%s_cells_mw %.2f" $key $cells_mw] \
            [format "%s_clock_network_mw %.2f" $key $clock_mw] \
            [format "%s_pads_left_out_mw %.2f" $key $pad_mw] \
            [format "%s_core_mw %.2f" $key $total_mw]
        foreach net {VDD VSS} volts [list $::typical_supply 0.0] {
            set voltages $::report_dir/$net.voltage.csv
            analyze_power_grid -net $net -vsrc $::report_dir/$net.vsrc -voltage_file $voltages
            lassign [worst_drop $voltages $volts] drop where
            set rail [string tolower $net]
            lappend lines [format "%s_%s_drop_mv %.2f" $key $rail $drop]
            if {$drop > [lindex $worst($rail) 0]} { set worst($rail) [list $drop $index $where] }
        }
        set worst_power [expr {max($worst_power, $total_mw)}]
        incr index
    }

    lappend lines [format "ir_bist_core_mw %.2f" $worst_power]
    foreach rail {vdd vss} {
        lassign $worst($rail) drop group where
        lappend lines \
            [format "ir_bist_%s_drop_mv %.2f" $rail $drop] \
            [format "ir_bist_%s_drop_pct %.3f" $rail [expr {$drop / 10.0 / $::typical_supply}]] \
            "ir_bist_${rail}_group $group" \
            "ir_bist_${rail}_worst_instance $where"
    }
    write_part $out $lines
}

# ==============================================================================
# Sessions
# ==============================================================================

set report_dir [file join [file dirname $report] measure]

if {$part ne "main"} {
    set out $::env(MEASURE_OUT)
    if {[catch {
        if {$part eq "clocks"} {
            measure_clocks $::env(MEASURE_CORNER) $out
        } else {
            measure_ir $out
        }
    } message]} {
        puts "measure $part: $message"
        exit 1
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Bookkeeping
# ------------------------------------------------------------------------------

set figures {}
set verdicts {}
set missed 0

proc figure {key value} { lappend ::figures [list $key $value] }

proc verdict {ok key detail} {
    if {!$ok} { incr ::missed }
    lappend ::verdicts [format "%-4s  %-22s  %s" [expr {$ok ? "PASS" : "FAIL"}] $key $detail]
}

proc finish {} {
    file mkdir [file dirname $::report]
    set handle [open $::report w]
    foreach pair $::figures { puts $handle [format "%-34s  %s" {*}$pair] }
    puts $handle ""
    foreach line $::verdicts {
        puts $handle $line
        puts $line
    }
    set summary "measure: [llength $::verdicts] targets, $::missed missed"
    puts $handle $summary
    puts $summary
    close $handle
    exit [expr {$::missed > 0}]
}

# Each figure must come out, or its target fails
proc attempt {key body} {
    if {[catch {uplevel 1 $body} message]} { verdict 0 $key "could not be measured: $message" }
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

figure database $database
set absent {}
foreach path [concat [list $database $project_dir/constraints/func.sdc $project_dir/constraints/bist.sdc] \
                  $corner_libs(slow) $corner_libs(fast) $typical_libs] {
    if {![file exists $path]} { lappend absent $path }
}
if {[llength $absent]} {
    verdict 0 measure_inputs "missing [join $absent {, }]"
    finish
}
file mkdir $report_dir

if {[catch {read_db $database} message]} {
    verdict 0 measure_inputs "$database does not load: $message"
    finish
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

proc um2 {area} { return [format %.0f [expr {$area / $::dbu / $::dbu}]] }

# Fill and decap cells are CORE SPACER in this kit, taps CORE WELLTAP
attempt measure_utilization {
    set core  [corners_of [$block getCoreArea]]
    set notch [notch_box]
    set halo_dbu [expr {round($halo * $dbu)}]

    set macros {}
    set halos {}
    set blocked {}
    set cell_area 0.0
    set cell_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros [clip [corners_of [$inst getBBox]] $core]
            lappend halos [clip [grow [corners_of [$inst getBBox]] $halo_dbu] $core]
        } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} && [$inst isPlaced]} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
            incr cell_count
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            lappend blocked [clip [corners_of [$blockage getBBox]] $core]
        }
    }
    if {!$cell_count} { error "no placed standard cells" }

    lassign $core x1 y1 x2 y2
    set core_area    [expr {double($x2 - $x1) * ($y2 - $y1)}]
    set notch_area   [union_area [list $notch]]
    set macro_area   [union_area $macros]
    set halo_area    [expr {[union_area [concat $macros $halos]] - $macro_area}]
    set keep_out     [union_area [concat [list $notch] $halos $blocked]]
    set blocked_area [expr {$keep_out - [union_area [concat [list $notch] $halos]]}]
    set reachable    [expr {$core_area - $keep_out}]
    set percent      [expr {100.0 * $cell_area / $reachable}]

    figure core_area_um2          [um2 $core_area]
    figure notch_area_um2         [um2 $notch_area]
    figure sram_area_um2          [um2 $macro_area]
    figure halo_area_um2          [um2 $halo_area]
    figure blocked_area_um2       [um2 $blocked_area]
    figure reachable_area_um2     [um2 $reachable]
    figure cell_count             $cell_count
    figure cell_area_um2          [um2 $cell_area]
    figure cell_area_excludes     "CORE SPACER (fill, decap) and CORE WELLTAP (tap) cells"
    figure utilization_pct        [format %.1f $percent]
    verdict [expr {$percent >= $utilization_min && $percent <= $utilization_max}] measure_utilization \
        [format "%.1f%% of the reachable core, at least %.1f%% and at most %.1f%%" $percent $utilization_min $utilization_max]
}

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

proc planned_side {port} {
    foreach side {west east south} {
        foreach pattern $::port_side($side) {
            if {[string match $pattern $port]} { return $side }
        }
    }
    return none
}

attempt measure_pad_sides {
    set count 0
    set wrong {}
    foreach side {west north east south} { set on($side) 0 }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set port [$bterm getName]
        set pad ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getInst] isPad]} { set pad [$iterm getInst] }
        }
        incr count
        if {$pad eq ""} { lappend wrong "$port has no pad"; continue }
        set side [side_of $pad]
        incr on($side)
        if {$side ne [planned_side $port]} { lappend wrong "$port on $side, planned [planned_side $port]" }
    }
    foreach side {west north east south} { figure signal_pads_$side $on($side) }
    figure signal_pads_misplaced [llength $wrong]
    if {$count != $signal_ports} { lappend wrong "$count signal ports, planned $signal_ports" }
    verdict [expr {![llength $wrong]}] measure_pad_sides [expr {[llength $wrong] \
        ? [join [lrange $wrong 0 5] "; "] : "$count signal pads on their planned edges"}]
}

attempt measure_supply_pads {
    foreach side {west north east south} {
        foreach kind {vdd vss iovdd iovss} { set supply($side,$kind) 0 }
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[info exists supply_kind($master)]} { incr supply([side_of $inst],$supply_kind($master)) }
    }
    set problems {}
    foreach kind {vdd vss iovdd iovss} {
        set total 0
        foreach side {west north east south} {
            figure supply_pads_${kind}_$side $supply($side,$kind)
            incr total $supply($side,$kind)
        }
        figure supply_pads_$kind $total
        if {$kind in {vdd vss} && $total != $core_pads} { lappend problems "$total core [string toupper $kind] pads" }
    }
    foreach side {west north east south} {
        if {!$supply($side,vdd) || !$supply($side,vss)} { lappend problems "no core VDD and VSS pair on the $side edge" }
    }
    verdict [expr {![llength $problems]}] measure_supply_pads [expr {[llength $problems] \
        ? [join $problems "; "] : "$core_pads core VDD and $core_pads VSS pads, a pair on every edge"}]
}

# ------------------------------------------------------------------------------
# Sessions of their own
# ------------------------------------------------------------------------------

# One corner per session, since two loaded corners mix their latencies
proc run_part {name corner} {
    set out $::report_dir/$name.part
    set log $::report_dir/$name.log
    file delete -force $out
    set ::env(MEASURE_PART)   [lindex [split $name _] 0]
    set ::env(MEASURE_CORNER) $corner
    set ::env(MEASURE_OUT)    $out
    set ::env(DB)             $::database
    set ::env(REPORT)         $::report
    if {[catch {exec [info nameofexecutable] -no_init -exit -threads $::threads $::script_path > $log 2>@1}]} {
        set reason [exec tail -n 3 $log]
        error "session $name failed ([string map {\n { }} $reason])"
    }
    set values {}
    set handle [open $out]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+) (.*)$} $line -> key value]} { dict set values $key $value }
    }
    close $handle
    return $values
}

figure clock_basis "latest arrival of the active edge, propagated, no derate"
foreach corner $corners {
    attempt measure_clocks_$corner {
        set values [run_part clocks_$corner $corner]
        figure clock_tree_fanout_$corner [dict get $values clock_tree_fanout_$corner]
        foreach clock $clocks {
            foreach item {sinks sram_pins min_ns max_ns mean_ns spread_ns earliest_sink latest_sink} {
                figure clock_${clock}_${corner}_$item [dict get $values clock_${clock}_${corner}_$item]
            }
        }
        verdict 1 measure_clocks_$corner "figures of [join $clocks {, }] at $corner, no limit"
    }
}

attempt measure_ir_bist {
    set values [run_part ir_typical typical]
    dict for {key value} $values { figure $key $value }
    figure ir_bist_basis "estimate: typical corner, pads as sources, engine registers at $bist_activity toggles per cycle"
    foreach rail {vdd vss} {
        set percent [dict get $values ir_bist_${rail}_drop_pct]
        verdict [expr {$percent <= $ir_limit_pct}] measure_ir_bist_$rail \
            [format "%.3f%% (%s mV) of %.2f V at %s mW, limit %.1f%%, estimate" $percent \
                [dict get $values ir_bist_${rail}_drop_mv] $typical_supply [dict get $values ir_bist_core_mw] $ir_limit_pct]
    }
}

finish
