# ==============================================================================
# unrelated.sdc  -  no hold relation between the functional clocks
# ==============================================================================

# The flow leaves this file out and repairs these crossings as the scan modes
# time them, where the tester pulses all three clocks from one edge.

# The ring and the core clocks are unrelated, so no hold relation exists
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The core and the ring clocks are unrelated, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The TAP and the core clocks are unrelated, so no hold relation exists
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The core and the TAP clocks are unrelated, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
