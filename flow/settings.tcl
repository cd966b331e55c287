# ==============================================================================
# settings.tcl  -  libraries, corners and paths of the own stages
# ==============================================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir   [file normalize [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$project_dir/build/flow"}]]
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set design      cpmd_chip

# Pads never serve as logic; scan cells come only from the scan stages
set dont_use_cells {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_dllrq_1
}
set flow_sdc    $project_dir/constraints/flow.sdc

set srams {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# SRAM views come from the kit, because the platform's copy of the 256x64
# Liberty limits its outputs to 6.4e-14 pF
proc kit_view {path} { return $::sram_dir/$path }

set lefs [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef]
foreach sram $srams { lappend lefs [kit_view lef/$sram.lef] }

set corner_libs(slow) [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set corner_libs(fast) [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set corner_libs(typ) [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach sram $srams {
    lappend corner_libs(slow) [kit_view lib/${sram}_slow_1p08V_125C.lib]
    lappend corner_libs(fast) [kit_view lib/${sram}_fast_1p32V_m55C.lib]
    lappend corner_libs(typ)  [kit_view lib/${sram}_typ_1p20V_25C.lib]
}

proc load_libraries {} {
    foreach lef $::lefs { read_lef $lef }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::corner_libs($corner) { read_liberty -corner $corner $lib }
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Cells, SRAM periphery and array, and the pads' core and ring supplies
proc connect_supplies {} {
    add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
    add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
    add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
    add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
    add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
    add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
    add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
    global_connect
}

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

# The northeast sixth of the core: its east half over its top third
proc notch_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list \
        [expr {[$core xMin] + [$core dx] / 2}] \
        [expr {[$core yMin] + [$core dy] * 2 / 3}] \
        [$core xMax] [$core yMax]]
}

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------

# The placer and repair leave a few cells on the notch, whose center is far
# from any row: they go to its nearest edge before each legalisation
proc clear_notch {} {
    set block [ord::get_db_block]
    lassign [notch_box] notch_x notch_y notch_ux notch_uy
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst isPad]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y} continue
        set to_west  [expr {[$box xMax] - $notch_x}]
        set to_south [expr {[$box yMax] - $notch_y}]
        if {$to_west < $to_south} {
            $inst setLocation [expr {$notch_x - [$box getDX]}] [$box yMin]
        } else {
            $inst setLocation [$box xMin] [expr {$notch_y - [$box getDY]}]
        }
        incr moved
    }
    utl::info FLW 40 "moved $moved cells off the notch"
}

# Repair after the tree put three wire buffers out of reach of a 100 um
# legalisation. Those that stay out of reach get a second, wider pass, and
# the log names them.
proc legalize {} {
    clear_notch
    if {[catch {detailed_placement -max_displacement {100 100}} message]} {
        utl::warn FLW 41 "legalisation within 100 um failed ($message), retrying within 500 um"
        set block [ord::get_db_block]
        set start [dict create]
        foreach inst [$block getInsts] { dict set start $inst [$inst getLocation] }
        detailed_placement -max_displacement {500 500}
        # The retry moved two clock leaf buffers and SRAM write registers far
        # from their sinks and pins in run release-1.3c, so every cell moved
        # more than 100 um is named
        set limit [expr {100 * [$block getDbUnitsPerMicron]}]
        set far {}
        dict for {inst location} $start {
            lassign $location x y
            lassign [$inst getLocation] x_new y_new
            if {abs($x_new - $x) + abs($y_new - $y) > $limit} { lappend far [$inst getName] }
        }
        if {[llength $far]} {
            utl::warn FLW 174 "the retry moved [llength $far] cells more than 100 um: [join [lrange $far 0 19] {, }]"
        }
    }
}

# ------------------------------------------------------------------------------
# Routing and parasitics
# ------------------------------------------------------------------------------

set min_signal_layer Metal2
set max_signal_layer Metal5

# Wire RC of the estimates comes from layer_rc.tcl, which calibrate_rc.tcl
# fits to the kit's extraction at nominal. Capacitance is scaled per corner
# as sign-off scales those rules. A session with one unnamed corner takes
# the corner given, the slow one unless told.
array set capacitance_scale {slow 1.12 fast 0.88}

proc apply_wire_rc {scene corner} {
    source $::project_dir/flow/layer_rc.tcl
    set scale $::capacitance_scale($corner)
    foreach layer [array names layer_resistance] {
        set_layer_rc -corner $scene -layer $layer \
            -resistance  $layer_resistance($layer) \
            -capacitance [expr {$layer_capacitance($layer) * $scale}]
    }
    foreach via [array names via_resistance] {
        set_layer_rc -corner $scene -via $via -resistance $via_resistance($via)
    }
    foreach type {signal clock} {
        set_wire_rc -$type -corner $scene \
            -resistance  $wire_resistance($type) \
            -capacitance [expr {$wire_capacitance($type) * $scale}]
    }
}

# Metal2 carries most pin access, so it keeps the most spare capacity. With
# half of Metal3 in reserve, the west mouth of pair C's channel still
# overflowed by 2 after 50 rounds. A region adjustment only adds to the
# layer's own, so the whole layer keeps 40% in reserve instead. That left 3
# after 30 rounds at the same mouth (run route-1); the channel is now 80 um
# wide there. At the outline of the second freeze, with the register bands
# in the channels, the routes after repair left 11 to 14 gcells of pair C's
# channel over by one track with Metal3 at 40% (runs release-1.3a and
# grt-1), and the stage stopped with GRT-0232; at 30% the same placement
# routed with no overflow before or after repair (run grt-1).
proc routing_setup {{single_corner slow}} {
    foreach scene [sta::scenes] {
        apply_wire_rc $scene [expr {[info exists ::capacitance_scale($scene)] ? $scene : $single_corner}]
    }
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock Metal3-$::max_signal_layer
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.30
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    sram_metal4_keepout
}

# Parasitics of a routed database from the kit's extraction rules, written
# at nominal and read with each corner's capacitance scale
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc extract_corners {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    set handle [open $spef]
    set nominal [read $handle]
    close $handle
    foreach corner {slow fast} {
        set scaled [file rootname $spef]_$corner.spef
        set handle [open $scaled w]
        puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $::capacitance_scale($corner) PF"]
        close $handle
        read_spef -corner $corner $scaled
    }
}

# An SRAM's supply pins stand upright on Metal4 across its whole height, with
# gaps between them that the global route counted as capacity. Nets from pair
# D's channel to pair A were routed down through bank 6 there, and the
# detailed route left 311 Metal4 shorts with VDD and VSS along its pins after
# 20 rounds (run route-1). The global route now keeps Metal4 off every SRAM,
# so signal wires cross the macros on Metal5 only, between the straps.
proc sram_metal4_keepout {} {
    set block [ord::get_db_block]
    if {$block eq "NULL"} return
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set_global_routing_region_adjustment \
            [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
            -layer Metal4 -adjustment 1.0
    }
}

# ------------------------------------------------------------------------------
# Repair targets
# ------------------------------------------------------------------------------

# Setup margins (ns) of the repair before the route. The placement estimate
# reads the worst paths of a routed database 0.3 to 0.9 ns better than
# their extraction, because it misses the detours round the banks, so the
# stages before the route keep 0.2 ns in hand for the route to use.
set setup_margin(placement)  0.2
set setup_margin(clock_tree) 0.2
set setup_margin(route)      0.15

# Slew and capacitance are repaired to 10% inside their limits at every
# stage, and hold to 0.05 ns
set electrical_margin 10
set hold_margin       0.05

# Worst setup slack at the slow corner, with slew and capacitance misses
# counted at every corner, for the log and the stage's report. The fanout
# count is left out, because sta::max_fanout_violation_count crashes here.
proc stage_figures {stage} {
    set worst [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0]
    if {$worst eq ""} { utl::error FLW 100 "no setup path found after $stage" }
    set figures [dict create \
        setup_slack_slow_ns [format %.3f [expr {[$worst slack] * 1e9}]] \
        slew_misses         [sta::max_slew_violation_count] \
        capacitance_misses  [sta::max_capacitance_violation_count]]
    utl::info FLW 101 "$stage: [join [lmap {key value} $figures {list $key $value}] {, }]"
    return $figures
}

# Largest A_DOUT load, buffers on the A_DOUT nets and worst read slack of
# each SRAM at the slow corner. The read registers sit at the pins, so a load
# over half the macro's 64 fF limit or any buffer there is an error.
proc sram_read_figures {stage} {
    set block [ord::get_db_block]
    set misses 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock] || [$macro isPad]} continue
        set largest  0.0
        set buffered 0
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || ![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            sta::redirect_string_begin
            report_net -corner slow -digits 5 [$net getName]
            set report [sta::redirect_string_end]
            if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
                utl::error FLW 128 "no capacitance reported for [$net getName]"
            }
            set largest [expr {max($largest, $high eq "" ? $low : $high)}]
            foreach load [$net getITerms] {
                if {$load ne $iterm && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} { incr buffered }
            }
        }
        set name  [$macro getName]
        set slack {}
        foreach direction {-from -to} pins [list [get_pins $name/A_CLK] [get_pins $name/A_* -filter "direction == input"]] {
            set path [lindex [find_timing_paths $direction $pins -path_delay max -scenes slow -sort_by_slack] 0]
            if {$path eq ""} { utl::error FLW 131 "no timed path at $name" }
            lappend slack [format %.3f [expr {[$path slack] * 1e9}]]
        }
        utl::info FLW 129 [format "%s %s: largest A_DOUT load %.1f fF, %d buffers, read slack %s ns, write slack %s ns" \
            $stage [$macro getName] [expr {$largest * 1000.0}] $buffered {*}$slack]
        if {$largest > 0.032 || $buffered} { incr misses }
    }
    if {$misses} { utl::warn FLW 130 "$stage: $misses SRAMs with an A_DOUT net over 32 fF or buffered" }
    return $misses
}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------

file mkdir $build_dir/reports

proc stage_db {stage} { return $::build_dir/$stage.odb }

proc load_stage {stage} {
    read_db [stage_db $stage]
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::corner_libs($corner) { read_liberty -corner $corner $lib }
    }
    routing_setup
    read_sdc $::flow_sdc
}

# The clock mux's output carries div_clk and both forwarded clocks. Repair
# before the tree once cloned the mux and hung the llr_clk pad on the clone,
# which left llr_clk without a path from div_clk. The net is held until the
# tree builder takes it over.
proc hold_clock_mux {hold} {
    set net [get_nets -of_objects [get_pins u_core.u_clock_gen.u_div_mux.u_cell/X]]
    if {$hold} { set_dont_touch $net } else { unset_dont_touch $net }
}

# Lockup latches feed only scan data pins, which the mode constraints time
# at one core cycle without clock latency (func, bist) or at the 40 ns
# tester period. The flow constraints, with scan enable free, would time
# them as functional paths, so their setup is left out of repair. Their
# hold stays.
proc free_lockup_setup {} {
    set_false_path -setup -from [get_cells scan_lockup_*]
}

# Buffer repair can string single-fanout buffers into a delay line on one
# path (21 of them on the forward search's word path in one run, 23 in the
# eco stage of route-5). The first
# buffer of every chain of four and more is named, so that the chains come
# out and the paths are repaired again without buffers.
proc buffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set length 1
        set next $inst
        while {$length < 4} {
            set loads [[$next findITerm X] getNet]
            set sinks [lsearch -all -inline -not [$loads getITerms] [$next findITerm X]]
            if {[llength $sinks] != 1} break
            set next [[lindex $sinks 0] getInst]
            if {![string match rebuffer* [$next getName]]} break
            incr length
        }
        if {$length >= 4} { lappend names [$inst getName] }
    }
    return $names
}

proc remove_buffer_chains {setup_margin} {
    set chains [buffer_chains]
    utl::info FLW 65 "removing [llength $chains] buffers that start chains of four or more"
    if {[llength $chains]} {
        remove_buffers {*}$chains
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
    }
}

proc save_stage {stage} {
    write_db [stage_db $stage]
}
