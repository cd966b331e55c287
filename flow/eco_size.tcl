# ==============================================================================
# eco_size.tcl  -  second repair round, by cell size alone
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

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
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef_dir  $build_dir/eco_size
file mkdir $spef_dir
define_process_corner -ext_model_index 0 X

# Capacitance 12% over nominal at the slow corner and 12% under at the fast
# one, as sign-off takes these rules
proc read_extracted {name} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::spef_dir/$name.spef
    set handle [open $::spef_dir/$name.spef]
    set nominal [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set handle [open $::spef_dir/${name}_$corner.spef w]
        puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
        close $handle
        read_spef -corner $corner $::spef_dir/${name}_$corner.spef
    }
}

read_extracted routed
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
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
                if {[$inst isPad] || [[$inst getMaster] isBlock]} continue
                dict set drivers [$inst getName] $inst
            }
        }
    }
    return [dict values $drivers]
}

set resized 0
foreach inst [violating_drivers] {
    set bigger [largest_drive [$inst getMaster]]
    if {$bigger eq ""} continue
    $inst swapMaster $bigger
    incr resized
}
utl::info FLW 80 "$resized drivers of slew or capacitance misses resized"

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin 0.05 -repair_tns 100 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -repair_tns 100

# ------------------------------------------------------------------------------
# Legalisation and route
# ------------------------------------------------------------------------------

# Unchanged cells stay where they are, so only resized and new cells move
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} continue
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
legalize
foreach inst $locked { $inst setPlacementStatus PLACED }

# Every signal wire is routed again, as in the first round
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_markers_eco_size.rpt

set route_args [list \
    -droute_end_iter      20 \
    -drc_report_iter_step 5 \
    -verbose              1 \
    -output_drc           $build_dir/reports/eco_size_drc.rpt]
detailed_route {*}$route_args

# Antenna rounds go on while they reduce the count, three at most
set violations [check_antennas]
for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    detailed_route {*}$route_args
    set left [check_antennas]
    utl::info FLW 81 "antenna round $round: $violations nets before, $left after"
    if {$left >= $violations} break
    set violations $left
}

# ------------------------------------------------------------------------------
# Fill cells and report
# ------------------------------------------------------------------------------

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
check_antennas -report_file $build_dir/reports/antennas_eco_size.rpt
connect_supplies
report_design_area

# The extraction drops the router's patches from the database, which left
# 19,000 minimum-area misses on Metal2 to Metal4 in sign-off (run
# signoff-3), so the database is saved ahead of it
save_stage eco_size

read_extracted repaired
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
