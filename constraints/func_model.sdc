# ==============================================================================
# func_model.sdc  -  functional mode for the chip's timing model
# ==============================================================================

set constraints_dir [file dirname [info script]]

# Detection clocking and scan off, as in func.sdc
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_max_delay 7.5 -ignore_clock_latency -from [get_cells scan_lockup_*]

source $constraints_dir/functional.sdc
source $constraints_dir/unrelated.sdc

# No driving cell on the inputs. The model's input arcs must start at the
# pins, because the receiver's timer adds the board's own driver and would
# otherwise count a second one.
set_load 10.0 [all_outputs]
set_load 9.0  [get_ports tdo]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05
