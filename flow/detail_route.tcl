# ==============================================================================
# detail_route.tcl  -  fill cells, detailed route and antenna repair
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage global_route
set_propagated_clock [all_clocks]

# The antenna repair at the end of the global route can leave the database
# without its guides; the global route is then made again here
if {![grt::have_routes]} {
    utl::warn FLW 61 "no global route in the database, routing again"
    set_global_routing_layer_adjustment Metal3 0.40
    global_route -congestion_iterations 10 -allow_congestion
}

# ------------------------------------------------------------------------------
# Clock mux clones
# ------------------------------------------------------------------------------

# A clone of the clock mux drives its loads with a copy of div_clk that no
# generated clock is defined on, so the forwarded clocks lose their timing.
# Its loads go back to the mux, and the changed nets are routed again.
set block [ord::get_db_block]
set mux   [$block findInst u_core.u_clock_gen.u_div_mux.u_cell]
set mux_net [[$mux findITerm X] getNet]
set clones {}
foreach inst [$block getInsts] {
    if {[string match clone_*u_div_mux.u_cell [$inst getName]]} { lappend clones $inst }
}
if {[llength $clones]} {
    hold_clock_mux 0
    global_route -start_incremental
    foreach clone $clones {
        set clone_net [[$clone findITerm X] getNet]
        foreach iterm [$clone_net getITerms] {
            if {[$iterm getInst] eq $clone} continue
            $iterm disconnect
            $iterm connect $mux_net
        }
        utl::info FLW 62 "merged [$clone getName] back into [$mux getName]"
        odb::dbInst_destroy $clone
        odb::dbNet_destroy $clone_net
    }
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_markers_merge.rpt
    hold_clock_mux 1
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The first full route settled at 391 violations from its 8th round on, so
# the route stops after 20 rounds and reports its markers every 5
set route_args [list \
    -droute_end_iter      20 \
    -drc_report_iter_step 5 \
    -verbose              1 \
    -output_drc           $build_dir/reports/route_drc.rpt]

detailed_route {*}$route_args

# Diodes where the routed wires still break a ratio, then one route of the
# changed nets
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route {*}[lreplace $route_args 1 1 10]
}

# ------------------------------------------------------------------------------
# Fill cells
# ------------------------------------------------------------------------------

# Filler only, no decap: decap cells break the Metal1 rules. They go in after
# the antenna diodes, which need the free sites beside the gates.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

check_antennas -report_file $build_dir/reports/antennas.rpt
connect_supplies
estimate_parasitics -placement
report_design_area

save_stage detail_route
