# partridge, scan capture

# Test mode, held by the tester for the whole test
set_case_analysis 1 [get_ports test_mode]

source constraints/board.tcl
source constraints/test.tcl

# The scan enable is a test input here, not a mode pin: the tester changes it
# from 0 to 10 ns after a test clock edge at the pin, as every other test input,
# to enter and leave the capture cycle. It is left free, so that both of its
# transitions are timed against core_clk at every scan flip-flop's SE pin,
# every clock gate's SCE pin and every other cell that it reaches, and this
# mode times the shift paths (SCD) and the capture paths (D) alike. The shift
# mode holds it at 1 for the shift cycles in between.
set_input_delay -clock core_clk -max 10.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]
