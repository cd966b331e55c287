# ==============================================================================
# eco_common.tcl  -  extraction, reroute and antenna rounds of the ECO stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The kit's extraction rules give nominal capacitance. The slow corner takes
# 12% more and the fast corner 12% less, the spread that sign-off applies to
# these rules, so that repair sees the wires as they are judged.
set rcx_rules     $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rcx_corner_set 0

# The extraction drops the router's patches from the database, which left
# 19,000 minimum-area misses on Metal2 to Metal4 in sign-off (run
# signoff-3). It therefore runs only on a database that is saved as it
# stands: the stage's input, or the stage's output after save_stage.
proc read_extracted {name} {
    if {!$::rcx_corner_set} {
        define_process_corner -ext_model_index 0 X
        set ::rcx_corner_set 1
    }
    file mkdir $::spef_dir
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::spef_dir/$name.spef
    read_scaled $name 1.0
}

# Reads the nominal extraction NAME at each corner with its spread, every
# capacitance times FACTOR as well (a FACTOR above 1 is a margin for wires
# that a later route lays a little longer)
proc read_scaled {name factor} {
    set handle [open $::spef_dir/$name.spef]
    set nominal [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set unit [format %.4g [expr {$scale * $factor}]]
        set file $::spef_dir/${name}_$corner.spef
        if {$factor != 1.0} { set file $::spef_dir/${name}_${corner}_x$factor.spef }
        if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $unit PF" scaled]} {
            utl::error FLW 85 "$::spef_dir/$name.spef has no '*C_UNIT 1 PF' line to scale"
        }
        set handle [open $file w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner $file
    }
}

proc report_slack {} {
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------

# Cells present before repair keep their places. Only new and resized cells
# are legalised, so that few routed nets are disturbed.
proc master_names {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc legalize_changed {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $masters [$inst getName]]} continue
        if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    legalize
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# After repair the router stopped on 38 wires with DRT-1010 (non-orthogonal
# segments), on nets to SRAM and pad pins whose wires the same router had
# read cleanly before repair (run eco-1). Every signal wire is therefore
# routed again, inside the guides of the first route where a net's pins are
# unchanged and in new guides where they changed. Antenna rounds follow
# while they reduce the count, three at most, each routing the changed nets
# again: one round left 17 nets over their ratio in run route-2.
proc reroute {stage} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental \
        -congestion_report_file $::build_dir/reports/congestion_markers_$stage.rpt

    set route_args [list \
        -droute_end_iter      20 \
        -drc_report_iter_step 5 \
        -verbose              1 \
        -output_drc           $::build_dir/reports/${stage}_drc.rpt]
    detailed_route {*}$route_args

    set violations [check_antennas]
    for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
        repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
        detailed_route {*}$route_args
        set left [check_antennas]
        utl::info FLW 72 "antenna round $round: $violations nets before, $left after"
        if {$left >= $violations} break
        set violations $left
    }
}

# ------------------------------------------------------------------------------
# Stage end
# ------------------------------------------------------------------------------

# The database is saved before the closing extraction
proc finish_stage {stage} {
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    check_antennas -report_file $::build_dir/reports/antennas_$stage.rpt
    connect_supplies
    report_design_area
    save_stage $stage

    read_extracted repaired
    report_slack
}
