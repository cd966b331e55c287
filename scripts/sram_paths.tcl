# ==============================================================================
# sram_paths.tcl  -  SRAM read loads and path slack per macro
# ==============================================================================

set script_path [file normalize [info script]]
source [file join [file dirname $script_path] .. flow settings.tcl]

foreach name {DB SPEF REPORT} {
    if {![info exists ::env($name)]} { puts "sram_paths: $name is not set"; exit 1 }
}
foreach name {DB SPEF} {
    if {![file readable $::env($name)]} { puts "sram_paths: no file $::env($name)"; exit 1 }
}

# One corner in the session, as sign-off times it
foreach lib $corner_libs(slow) { read_liberty $lib }
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
set_propagated_clock [all_clocks]

proc net_load {net} {
    sta::redirect_string_begin
    report_net -digits 5 $net
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
        puts "sram_paths: no capacitance reported for $net"
        exit 1
    }
    return [expr {$high eq "" ? $low : $high}]
}

proc worst_slack {args} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$args] 0]
    if {$path eq ""} { return "" }
    return [format %.4f [expr {[$path slack] * 1e9}]]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set lines [list [format "%-32s %12s %-18s %12s %12s %12s" sram dout_max_fF dout_max_pin read_ns write_ns buffered]]
set count 0
foreach cell [lsort [lmap inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {get_full_name $inst}]] {
    set largest 0.0
    set largest_pin ""
    set buffered 0
    foreach pin [get_pins $cell/A_DOUT*] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set load [net_load [get_full_name $net]]
        if {$load > $largest} {
            set largest $load
            set largest_pin [get_property $pin lib_pin_name]
        }
        foreach sink [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[string match sg13g2_buf_* [get_property [get_cells -of_objects $sink] ref_name]]} { incr buffered }
        }
    }
    set read  [worst_slack -from [get_pins $cell/A_CLK]]
    set write [worst_slack -to [get_pins $cell/A_* -filter "direction == input"]]
    if {$read eq "" || $write eq ""} { puts "sram_paths: no timed path at $cell"; exit 1 }
    lappend lines [format "%-32s %12.2f %-18s %12s %12s %12d" [string map {u_core. "" .u_sram ""} $cell] \
        [expr {$largest * 1000.0}] $largest_pin $read $write $buffered]
    incr count
}
if {$count != 10} { puts "sram_paths: found $count SRAMs, not 10"; exit 1 }

set handle [open $::env(REPORT) w]
foreach line $lines { puts $handle $line; puts $line }
close $handle
