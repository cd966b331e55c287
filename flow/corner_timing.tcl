# ==============================================================================
# corner_timing.tcl  -  worst slack per corner on extracted wires
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set database $::env(DB)
set spef     $::env(SPEF)
set stage    [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : [file rootname [file tail $database]]}]
set modes    [expr {[info exists ::env(MODES)] ? $::env(MODES) : "flow"}]
set jobs     [expr {[info exists ::env(JOBS)]  ? $::env(JOBS)  : [ord::thread_count]}]

# With both corners loaded in one session, a generated clock takes the slow
# corner's latency at the fast one as well. The forwarded llr_clk then read
# 6.64 ns late in the fast hold check of llr_data[0], which eco_size reported
# at -0.632 ns where sign-off read +6.127 ns (release 1.2). Every corner is
# therefore timed in an openroad session of its own, as sign-off times it.

proc sdc_of {mode} {
    if {$mode eq "flow"} { return $::flow_sdc }
    return $::project_dir/constraints/$mode.sdc
}

proc slack_line {mode corner} { return "corner_timing $::stage $mode $corner:" }

if {![info exists ::env(CORNER)]} {

    # --------------------------------------------------------------------------
    # One session per mode and corner
    # --------------------------------------------------------------------------

    foreach mode $modes {
        if {![file readable [sdc_of $mode]]} { utl::error FLW 150 "no constraints for mode $mode: [sdc_of $mode]" }
    }
    if {![file readable $database]} { utl::error FLW 151 "cannot read $database" }
    if {![file readable $spef]}     { utl::error FLW 152 "cannot read $spef" }
    file mkdir $build_dir/logs

    set queue {}
    foreach mode $modes {
        foreach corner {slow fast} { lappend queue [list $mode $corner] }
    }

    set running {}
    set results {}
    set failed  0
    while {[llength $queue] || [llength $running]} {
        while {[llength $queue] && [llength $running] < $jobs} {
            set queue [lassign $queue run]
            lassign $run mode corner
            set report $build_dir/reports/timing_${stage}_${mode}_$corner.rpt
            set log    $build_dir/logs/timing_${stage}_${mode}_$corner.log
            file delete $report
            set command [list env CORNER=$corner MODE=$mode REPORT=$report \
                openroad -no_init -exit -threads 1 [info script] >& $log]
            lappend running [list [open |$command w] $mode $corner $report $log]
        }

        set running [lassign $running oldest]
        lassign $oldest pipe mode corner report log
        if {[catch {close $pipe} message]} {
            utl::warn FLW 153 "$mode $corner: session failed, see $log"
            incr failed
            continue
        }
        set line ""
        if {[file readable $report]} {
            set handle [open $report]
            set line [lsearch -inline -glob [split [read $handle] "\n"] "[slack_line $mode $corner] setup *"]
            close $handle
        }
        if {![regexp {setup (\S+) ns \(tns (\S+)\) at (\S+), hold (\S+) ns \(tns (\S+)\) at (\S+)$} $line -> \
                 setup setup_tns setup_end hold hold_tns hold_end]} {
            utl::warn FLW 154 "$mode $corner: no slack line in $report"
            incr failed
            continue
        }
        lappend results [format "%-8s %-5s %9s %9s  %-32s %9s %9s  %s" \
            $mode $corner $setup $setup_tns $setup_end $hold $hold_tns $hold_end]
    }

    set table [list [format "%-8s %-5s %9s %9s  %-32s %9s %9s  %s" \
        mode corner setup tns endpoint hold tns endpoint]]
    utl::report "Worst slack of $stage in ns, one corner per session ([file tail $spef]):"
    foreach row [concat $table $results] { utl::report $row }
    if {$failed} { utl::error FLW 155 "$failed of [expr {2 * [llength $modes]}] corner sessions gave no figures" }
    exit 0
}

# ------------------------------------------------------------------------------
# One mode at one corner
# ------------------------------------------------------------------------------

set corner $::env(CORNER)
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "flow"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/reports/timing_${stage}_${mode}_$corner.rpt"}]
if {![info exists capacitance_scale($corner)]} { utl::error FLW 156 "unknown corner $corner" }
if {![file readable $spef]} { utl::error FLW 152 "cannot read $spef" }

foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $database
set block [ord::get_db_block]

# Names as in final.tcl
set renamed {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    lappend renamed [$net getName]
    $net rename "[$net getName]_net"
}

# The extraction names a net's inner nodes NET:INDEX, which the reader
# takes for a pin of the instance NET where a net and an instance share a
# name, so that part of the net's wire is lost. Such nets are read under
# the names that final.tcl gives them, in the database and in a copy of
# the SPEF that also carries the corner's capacitance scale.
set handle [open $spef]
set nominal [read $handle]
close $handle
if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $capacitance_scale($corner) PF" scaled]} {
    utl::error FLW 157 "$spef has no '*C_UNIT 1 PF' line to scale"
}
unset nominal

set name_map {}
foreach {- index escaped} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $scaled 0 [string first "\n*D_NET" $scaled]]] {
    regsub -all {\\(.)} $escaped {\1} name
    if {[$block findInst $name] eq "NULL" || [$block findNet $name] ne "NULL"} continue
    if {[$block findNet ${name}_net] eq "NULL"} continue
    if {[string first "\n*D_NET *$index " $scaled] < 0} continue
    lappend name_map "*$index $escaped\n" "*$index ${escaped}_net\n"
}
set scaled [string map $name_map $scaled]
utl::info FLW 158 "[llength $renamed] nets renamed apart from their cells, [expr {[llength $name_map] / 2}] SPEF nets read under a cell's name with _net"

set corner_spef $build_dir/timing_${stage}_${mode}_$corner.spef
set handle [open $corner_spef w]
puts -nonewline $handle $scaled
close $handle
unset scaled

read_sdc [sdc_of $mode]
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Lockup latch setup stays out, as in the repair stages
if {$mode eq "flow"} { free_lockup_setup }

read_spef $corner_spef
file delete $corner_spef

# Every driven net must carry the extracted wire, except a port's own net
# between its pad and the bond pad opening, and a net without a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> listed partial]} {
    utl::error FLW 159 "no annotation count in: $annotation"
}
set missing {}
set unloaded {}
foreach name $listed {
    if {[llength [get_ports -quiet $name]]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength [get_ports -quiet -of_objects $net]]} continue
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unloaded $name
    } else {
        lappend missing $name
    }
}
if {[llength $unloaded]} { utl::warn FLW 164 "[llength $unloaded] drivers without a load: [lrange $unloaded 0 4]" }
if {[llength $missing] || $partial} {
    utl::error FLW 160 "[file tail $spef] leaves [llength $missing] loaded nets unannotated and $partial in part: [lrange $missing 0 4]"
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc worst {side} {
    set end [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
    if {$end eq ""} { utl::error FLW 161 "no [expr {$side eq "max" ? "setup" : "hold"}] path found" }
    set slack    [format %+.4f [expr {[$end slack] * 1e9}]]
    set endpoint [get_full_name [get_property $end endpoint]]

    # A later search frees the path ends
    sta::redirect_string_begin
    report_tns -$side -digits 4
    set tns [sta::redirect_string_end]
    if {![regexp {tns \S+ (\S+)} $tns -> tns]} { utl::error FLW 162 "no total negative slack in: $tns" }
    return [list $slack $tns $endpoint]
}

lassign [worst max] setup setup_tns setup_end
lassign [worst min] hold hold_tns hold_end

set handle [open $report w]
puts $handle "[slack_line $mode $corner] setup $setup ns (tns $setup_tns) at $setup_end, hold $hold ns (tns $hold_tns) at $hold_end"
puts $handle ""
close $handle
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report
utl::info FLW 163 "[slack_line $mode $corner] setup $setup ns at $setup_end, hold $hold ns at $hold_end"
