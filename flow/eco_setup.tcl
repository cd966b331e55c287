# ==============================================================================
# eco_setup.tcl  -  buffers at the drivers of slow nets on paths short of setup
# ==============================================================================
#
# Not yet a stage of the make: final.tcl still loads eco_size. It ran once
# by hand on a copy of eco_size's round-1 database of run release-1.3f
# (run eco-setup-1, runs/release_1_3.rst section 8.8):
#
#     BUILD=DIR openroad -no_init -exit -threads 3 flow/eco_setup.tcl

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

load_stage eco_size
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
hold_clock_mux 1
set block [ord::get_db_block]
set_false_path -from [get_cells scan_lockup_*]

# Sizing alone left bank 5's collar fail register at -0.273 ns after round
# 1 of eco_size, and at -0.042 ns after round 3: its path from dout[54] crosses five nets of 0.08 to
# 0.18 pF, each driven by a cell of size 1 or 2, with edges of 0.7 to 1.5
# ns (run release-1.3f). Every such net on a path under the margin gets an
# sg13g2_buf_8 at its driver, which then drives only the stub.
set spef_dir $build_dir/eco_setup
read_extracted routed
report_corners [stage_db eco_size] routed

remove_fillers
set masters [master_names]
set before  [net_snapshot]
global_route -start_incremental

set eco_margin 0.05
set edge_limit   0.4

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

lassign [slow_nets $eco_margin $edge_limit] path_count nets
set dbu [$block getDbUnitsPerMicron]
dict for {name entry} $nets {
    lassign $entry inst edge output
    lassign [$inst getLocation] x y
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
    utl::info FLW 165 "$name: [format %.3f $edge] ns edges, buffered at [$inst getName]"
}
utl::info FLW 166 "[dict size $nets] nets buffered at their drivers on $path_count paths under [format %.2f $eco_margin] ns"

legalize_changed $masters
reroute eco_setup $before
finish_stage eco_setup
