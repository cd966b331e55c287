# ==============================================================================
# functional.sdc  -  clocks, ports and crossings at full rate
# ==============================================================================

set clock_mux_out [get_pins u_core.u_clock_gen.u_div_mux.u_cell/X]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 7.5   [get_ports clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
create_clock -name tck      -period 100.0 [get_ports tck]

# The divider is high for 8 of its 16 cycles and rises at timer cycle 0. It is
# defined after the clock mux, because one on the register's own pin stops
# the tree builder.
create_generated_clock -name div_clk -source [get_ports clk] -divide_by 16 $clock_mux_out

# The forwarded sample clock, at its pad, where the sample bus is timed from
create_generated_clock -name smp_clk -source $clock_mux_out -master_clock div_clk -divide_by 1 [get_ports smp_clk]

# The forwarded LLR clock, at its pad, where the LLR bus is timed from
create_generated_clock -name llr_clk -source $clock_mux_out -master_clock div_clk -divide_by 1 [get_ports llr_clk]

set_clock_uncertainty -setup 0.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Sample bus
# ------------------------------------------------------------------------------

# Valid 40% of the forwarded period after the smp_clk edge at its pad and
# held 2 ns; captured inside on the falling edge of div_clk
set sample_inputs [get_ports {smp_data[*] smp_valid}]
set_input_delay -clock smp_clk -max 48.0 $sample_inputs
set_input_delay -clock smp_clk -min 2.0  $sample_inputs

# ------------------------------------------------------------------------------
# LLR bus
# ------------------------------------------------------------------------------

# Settled within 45% of the llr_clk period, so 55% stays outside
set llr_outputs [get_ports {llr_data[*] llr_valid llr_msb}]
set_output_delay -clock llr_clk -max 66.0 $llr_outputs
set_output_delay -clock llr_clk -min 0.0  $llr_outputs

# The LLR registers load only in the core cycle after an llr_clk edge (timer
# cycles 1 and H+1), which the testbench asserts, so the receiver takes each
# value at the next llr_clk edge, 15 core cycles after its launch
set_multicycle_path -setup -start 15 -from [get_clocks clk] -to $llr_outputs

# For the same reason the next value leaves one core cycle after the edge
# that takes the last one, which is the hold check
set_multicycle_path -hold -start 15 -from [get_clocks clk] -to $llr_outputs

# ------------------------------------------------------------------------------
# Ring
# ------------------------------------------------------------------------------

set_input_delay  -clock ring_clk -max 45.0 [get_ports {ring_din ring_load}]
set_input_delay  -clock ring_clk -min 0.0  [get_ports {ring_din ring_load}]
set_output_delay -clock ring_clk -max 45.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0  [get_ports ring_dout]

# ------------------------------------------------------------------------------
# TAP
# ------------------------------------------------------------------------------

set_input_delay  -clock tck -max 45.0 [get_ports {tdi tms}]
set_input_delay  -clock tck -min 0.0  [get_ports {tdi tms}]
set_output_delay -clock tck -max 25.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0  [get_ports tdo]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# Both resets assert at any time and release through synchronizers. Their
# input delay names no clock, so the bound below is their only constraint.
set_input_delay 0.0 [get_ports {rst_n trst_n}]

# The resets reach only synchronizer first stages, which need the assertion
# within one core cycle
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n trst_n}]

# An asynchronous reset has no hold relation to any clock
set_false_path -hold -from [get_ports {rst_n trst_n}]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# The ring's configuration bus is held while a synchronized toggle qualifies
# it, so it needs to arrive within one core cycle
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The core's status snapshot is held while the acknowledge toggle crosses
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The BIST start request leaves the TAP through a synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]

# The BIST status reaches the TAP through synchronizers and is static while
# done is set
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
