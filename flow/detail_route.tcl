# ==============================================================================
# detail_route.tcl  -  fill cells, detailed route and antenna repair
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ------------------------------------------------------------------------------
# Entry check
# ------------------------------------------------------------------------------

# The detailed route takes most of an hour and does not start from a global
# route that overflows or misses setup at the slow corner by more than
# 0.1 ns. Both figures come from the global route stage's report, which is
# written after its database, so an older report is refused. A figure that
# is missing stops the stage as well.
set least_setup_slack -0.1
set gate_report $build_dir/reports/global_route.rpt

if {![file exists $gate_report]} {
    utl::error FLW 110 "no global route report at $gate_report"
}
if {[file mtime $gate_report] < [file mtime [stage_db global_route]]} {
    utl::error FLW 111 "global route report is older than global_route.odb"
}
set handle [open $gate_report]
set gate_text [read $handle]
close $handle
foreach key {overflow setup_slack_slow_ns} {
    if {![regexp -line "^$key (\\S+)$" $gate_text -> figure($key)] || ![string is double -strict $figure($key)]} {
        utl::error FLW 112 "global route report gives no figure for $key"
    }
}
if {$figure(overflow) > 0} {
    utl::error FLW 113 "global route overflow $figure(overflow), detailed route not started"
}
if {$figure(setup_slack_slow_ns) < $least_setup_slack} {
    utl::error FLW 114 "setup slack $figure(setup_slack_slow_ns) ns at the slow corner after global route, under $least_setup_slack ns, detailed route not started"
}
utl::info FLW 115 "global route overflow $figure(overflow), setup slack $figure(setup_slack_slow_ns) ns at the slow corner"

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

load_stage global_route
set_propagated_clock [all_clocks]

# The antenna repair at the end of the global route can leave the database
# without its guides; the global route is then made again here
if {![grt::have_routes]} {
    utl::warn FLW 61 "no global route in the database, routing again"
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
# changed nets. The clock mux's net is held against repair but may take a
# diode: held, it stopped repair_antennas with ODB-0373 on llr_clk_core (run
# release-1.3f).
if {[check_antennas]} {
    hold_clock_mux 0
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    hold_clock_mux 1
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
