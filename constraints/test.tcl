# Test clocks and ports, shared by shift and capture

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# In test mode the clock muxes put core_clk on every flop, and the link and SPI
# clocks reach nothing.
create_clock -name core_clk -period 50.0 [get_ports core_clk]

# The seed clock mux forwards core_clk to seed_clk in test mode.
create_generated_clock -name seed_clk -divide_by 1 \
    -source [get_ports core_clk] \
    [get_ports seed_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow reads the constraints again once the tree is built, which leaves the
# clocks ideal unless they are propagated here.
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Tester, at the pins (scan chains enter on hit_data and leave on seed_data)
set test_inputs [get_ports {hit_data[*] hit_valid spi_cs_n spi_mosi}]
set test_outputs [get_ports {hit_busy seed_data[*] seed_valid trigger_accept spi_miso}]
set_input_delay -clock core_clk -max 10.0 $test_inputs
set_input_delay -clock core_clk -min 0.0 $test_inputs
set_output_delay -clock core_clk -max 10.0 $test_outputs
set_output_delay -clock core_clk -min 0.0 $test_outputs

# In test mode rst_n bypasses the reset synchronizers and clears every flop with
# a reset directly. The tester changes it only with the test clock stopped, at least
# one period (50 ns) after the last rising edge of core_clk at its pin and at
# least one period before the next (specification, Modes); the test entry
# simulation drives it so and fails on any change closer to an edge. The
# bound of a fifth of the period from the pin, clock latency aside, keeps its
# recovery inside that period. No hold or removal check is needed, since the
# last edge lies a whole period before any change, and the clock reaches the
# flops at most 2.85 ns after its pin.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# Hold and removal: no clock edge within a period of a change (as above)
set_false_path -hold -from [get_ports rst_n]
