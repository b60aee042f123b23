# Functional clocks, ports and crossings, shared by func and bist

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# The core period is that of the speed grade: 7.5 ns at 133.3 MHz, 6.667 ns
# at 150 MHz. Every bound below that follows the core clock is given in it.
set core_period $::env(CORE_PERIOD)

# Pad clocks, mutually asynchronous
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hit_clk -period 10.0 [get_ports hit_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# The divided clock sits on the buffer behind the divider register, because the
# tree builder crashes on a generated clock at a register output. Its source is
# that register's clock pin, so the latency is traced through the divider alone
# and not through the reset synchronizer that clears it. The master is named
# because the timer's own search for it did not end on this netlist.
create_generated_clock -name seed_div_clk -divide_by 2 -master_clock core_clk \
    -source [get_pins {u_core.u_seed.u_divider.divided$*/CLK}] \
    [get_pins u_core.u_seed.u_divider.u_clock_buffer/X]

# The forwarded seed_clk is the divided clock after its output pad. The seed
# port counts from the edge at this pin.
create_generated_clock -name seed_clk -divide_by 1 -master_clock seed_div_clk \
    -source [get_pins u_core.u_seed.u_divider.u_clock_buffer/X] \
    [get_ports seed_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow reads the constraints again once the tree is built, which leaves the
# clocks ideal unless they are propagated here.
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Link, at the pins
set_input_delay -clock hit_clk -max 4.5 [get_ports {hit_data[*] hit_valid}]
set_input_delay -clock hit_clk -min 0.0 [get_ports {hit_data[*] hit_valid}]
set_output_delay -clock hit_clk -max 4.0 [get_ports hit_busy]
set_output_delay -clock hit_clk -min 0.0 [get_ports hit_busy]

# Seed port, against the forwarded clock
set_output_delay -clock seed_clk -max 6.0 [get_ports {seed_data[*] seed_valid trigger_accept}]
set_output_delay -clock seed_clk -min 0.0 [get_ports {seed_data[*] seed_valid trigger_accept}]

# SPI
set_input_delay -clock spi_sclk -max 45.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Link and core: the FIFO Gray pointers and the BIST-active level cross through
# two-flop synchronizers. Each path is bounded by one core period so that the
# bits of a pointer arrive within one cycle of each other, and hold is not
# checked because the clocks have no phase relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hit_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hit_clk]
set_false_path -hold -from [get_clocks hit_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hit_clk]

# SPI and core: the request and acknowledge toggles cross through two-flop
# synchronizers, and the address and data they qualify are held for several
# cycles of the receiving clock. One core period bounds every such path, and
# hold is not checked between these unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# rst_n is asserted asynchronously and released through the reset synchronizers,
# and it clears the SPI request registers directly. The bound of one core
# period keeps its spread small, and hold has no meaning for an unclocked input.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
