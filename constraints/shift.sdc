# partridge, scan shift

# Test mode with the scan enable set, held by the tester for the whole shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/board.tcl
source constraints/test.tcl
