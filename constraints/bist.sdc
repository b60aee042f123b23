# partridge, memory BIST

# Static mode pins, held by the board in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST runs with the macros' BIST enables held at 1. They all come from this
# register of the BIST controller, which also holds the link busy and the
# vote generators while the march runs.
set_case_analysis 1 [get_pins {u_core.u_mbist.active_q$*/Q}]

source constraints/board.tcl
source constraints/functional.tcl
