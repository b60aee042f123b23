# partridge, scan capture

# Test mode with the scan enable clear, held by the tester for the capture cycle
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/board.tcl
source constraints/test.tcl
