# ==============================================================================
# final.tcl  -  final database, netlist and DEF
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage eco_close
connect_supplies

# The repair stages name a new net after its new cell, which Verilog
# does not allow in one module
set block   [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename "[$net getName]_net"
    incr renamed
}
utl::info FLW 64 "$renamed nets renamed apart from their cells"

set final_dir $build_dir/final
file mkdir $final_dir

# ------------------------------------------------------------------------------
# Checks before hand-off
# ------------------------------------------------------------------------------

check_placement -verbose
if {![design_is_routed]} { utl::error FLW 60 "nets without a detailed route" }

# ------------------------------------------------------------------------------
# Closing timing
# ------------------------------------------------------------------------------

# Every mode on the closing extraction of eco_close, whose database differs
# from this one only in net names. Each corner runs in an openroad session
# of its own: with both corners loaded, eco_size read a hold miss of -0.632
# ns at llr_data[0] that sign-off, one corner at a time, read at +6.127 ns.
set timing_command [list env DB=[stage_db eco_close] SPEF=$build_dir/eco_close/repaired.spef STAGE=final \
    "MODES=func shift capture bist" openroad -no_init -exit -threads [ord::thread_count] \
    $project_dir/flow/corner_timing.tcl]
set timing_failed [catch {exec {*}$timing_command 2>@1} timing]
foreach line [split $timing "\n"] {
    if {[regexp {^(\[INFO ORD|OpenROAD|Features|This program|Components)} $line]} continue
    utl::report $line
}
if {$timing_failed} { utl::error FLW 67 "corner timing of the final database failed" }

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The netlist leaves out cells without logic, so that it simulates and
# compares with the RTL
set physical_only {sg13g2_fill_1 sg13g2_fill_2 sg13g2_antennanp}

write_db      $final_dir/$design.odb
write_verilog -remove_cells $physical_only $final_dir/$design.v
write_def     $final_dir/$design.def
write_sdc     $final_dir/$design.sdc
