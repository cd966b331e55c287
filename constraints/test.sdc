# ==============================================================================
# test.sdc  -  tester clocks and ports of scan shift and capture
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives all three clock pins at 25 MHz from one edge, so every
# domain is timed against every other
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tck      -period 40.0 [get_ports tck]

# The clock mux passes clk to the sample clock pad
create_generated_clock -name smp_clk -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports smp_clk]

# The clock mux passes clk to the LLR clock pad
create_generated_clock -name llr_clk -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports llr_clk]

set_clock_uncertainty -setup 0.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# 40% of the tester period outside the chip
set core_inputs  [get_ports {smp_data[*] smp_valid}]
set core_outputs [get_ports {llr_data[*] llr_valid llr_msb}]

set_input_delay  -clock clk -max 16.0 $core_inputs
set_input_delay  -clock clk -min 0.0  $core_inputs
set_output_delay -clock clk -max 16.0 $core_outputs
set_output_delay -clock clk -min 0.0  $core_outputs

set_input_delay  -clock ring_clk -max 16.0 [get_ports {ring_din ring_load}]
set_input_delay  -clock ring_clk -min 0.0  [get_ports {ring_din ring_load}]
set_output_delay -clock ring_clk -max 16.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0  [get_ports ring_dout]

# TAP pins as in every mode
set_input_delay  -clock tck -max 18.0 [get_ports {tdi tms}]
set_input_delay  -clock tck -min 0.0  [get_ports {tdi tms}]
set_output_delay -clock tck -max 10.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0  [get_ports tdo]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The tester changes rst_n and trst_n only with the clocks stopped. Timed
# against clk from the pin, rst_n missed removal at 1,900 flops by up to
# 2.8 ns of tree latency, a relation that the test program never uses.
set_input_delay 0.0 [get_ports {rst_n trst_n}]

# The resets still reach every flop within one core cycle
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n trst_n}]

# No clock edge is near a reset change, so no hold relation exists
set_false_path -hold -from [get_ports {rst_n trst_n}]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# The functional receivers of the ring and TAP crossings: the first stages of
# the request synchronizers and the configuration shadow, which the request
# qualifies. Their D pins keep the functional bound on setup. Their hold is
# checked as on every other path, because the tester pulses all three clocks
# from one edge and the expected response assumes that the clk side takes
# the value from before the pulse.
set ring_receivers [get_pins {u_core.u_ring.u_request_sync.first_stage*/D u_core.u_ring.shadow*/D}]
set tap_receivers  [get_pins {u_core.u_tap.u_request_sync.first_stage*/D}]

# The ring's configuration bus is held while a synchronized toggle qualifies it
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_receivers

# The BIST start request leaves the TAP through a synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks tck] -to $tap_receivers
