# ==============================================================================
# readback_timing.tcl  -  hand-off netlist, parasitics and constraints in OpenSTA
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(CORNER)
set mode        $::env(MODE)
set figures     $::env(FIGURES)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set corner_libs(typ) [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach sram $srams { lappend corner_libs(typ) [kit_view lib/${sram}_typ_1p20V_25C.lib] }

foreach lib $corner_libs($corner) { read_liberty $lib }

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Bond pads, corners and fillers have no timing view and become black boxes
read_verilog $handoff_dir/$design.v
link_design $design
read_sdc $handoff_dir/${design}_$mode.sdc
read_spef $handoff_dir/${design}_$corner.spef

# Sign-off also times recovery and removal and the clock gating checks
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "readback_timing: report_parasitic_annotation gave no count"
    exit 1
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

set out [open $figures w]
puts $out "period [format %.4f [get_property [get_clocks clk] period]]"
puts $out "setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $out "hold [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
puts $out "unannotated $unannotated"
puts $out "partial [expr {[info exists partial] ? $partial : 0}]"

report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4

# The sample bus without derates, as the timing model gives it
if {$mode eq "func"} {
    set_timing_derate -early 1.00
    set_timing_derate -late  1.00
    set sample_inputs [get_ports {smp_data[*] smp_valid}]
    foreach {side min_max} {setup max hold min} {
        set path [lindex [find_timing_paths -from $sample_inputs -path_delay $min_max] 0]
        if {$path eq ""} continue
        puts $out "sample_$side [format %.4f [expr {[$path slack] * 1e9}]]"
    }
    report_checks -from $sample_inputs -path_delay max -format full_clock_expanded -digits 4
    report_checks -from $sample_inputs -path_delay min -format full_clock_expanded -digits 4
}
close $out
