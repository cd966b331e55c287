# ==============================================================================
# bist.sdc  -  memory test at full rate
# ==============================================================================

set constraints_dir [file dirname [info script]]

# The memory test runs on functional clocking
set_case_analysis 0 [get_ports test_mode]

# Scan is off while the engine runs
set_case_analysis 0 [get_ports scan_en]

# Lockup latches feed only scan data pins (lockup_loads of
# scripts/check_floorplan.tcl), which no flop takes while scan_en is 0. Their
# edges are timed in shift mode, so here they keep a bound of one core cycle.
set_max_delay 7.5 -ignore_clock_latency -from [get_cells scan_lockup_*]

# The collars hold A_BIST_EN high, so every SRAM takes its BIST port
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "name == A_BIST_EN"]

source $constraints_dir/functional.sdc
source $constraints_dir/unrelated.sdc
source $constraints_dir/common.sdc
