# ==============================================================================
# flow.sdc  -  functional clocks with scan enable free, for repair
# ==============================================================================

set constraints_dir [file dirname [info script]]

# Functional clocking. Scan enable stays free, so that the flow also repairs
# the shift paths. The crossings between clk, ring_clk and tck keep their
# hold checks at the common edge of the scan modes, where the ring's
# receivers in the clk domain missed by up to 0.79 ns at the fast corner
# after the tree (run capture-hold-1).
set_case_analysis 0 [get_ports test_mode]

source $constraints_dir/functional.sdc
source $constraints_dir/common.sdc
