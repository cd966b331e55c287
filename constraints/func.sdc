# ==============================================================================
# func.sdc  -  functional mode
# ==============================================================================

set constraints_dir [file dirname [info script]]

# Detection: the divided clock drives the sample domain
set_case_analysis 0 [get_ports test_mode]

# Detection: every flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# Lockup latches feed only scan data pins (lockup_loads of
# scripts/check_floorplan.tcl), which no flop takes while scan_en is 0. Their
# edges are timed in shift mode, so here they keep a bound of one core cycle.
set_max_delay 7.5 -ignore_clock_latency -from [get_cells scan_lockup_*]

source $constraints_dir/functional.sdc
source $constraints_dir/unrelated.sdc
source $constraints_dir/common.sdc
