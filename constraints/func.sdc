# partridge, functional mode

# Static mode pins, held by the board in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/board.tcl
source constraints/functional.tcl
