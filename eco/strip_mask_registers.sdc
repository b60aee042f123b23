# Register block alone, for the ECO's synthesis
#
# The command registers' outputs reach the block about 1.5 ns into the cycle,
# later than a synthesis of the whole chip would assume, because their clock
# comes late through the command gate. The read value joins release 2.0's
# register read mux one or two gates before ack_read_data_q and must leave
# 3.5 ns for them and their wires. The mask values cross to the lanes.
create_clock -name core_clk -period 6.667 [get_ports clk]
set_input_delay 1.5 -clock core_clk [get_ports {command_valid command_read command_addr* command_data*}]
set_output_delay 3.5 -clock core_clk [get_ports read_value*]
set_output_delay 2.5 -clock core_clk [get_ports mask_*]
