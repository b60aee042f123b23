# Match of one view alone, for the ECO's synthesis
#
# The issue fields reach lane 0's first-stage flops with 2.9 ns or more to
# spare in release 2.0, so the match may take 1.2 ns.
set_max_delay 1.2 -from [all_inputs] -to [all_outputs]
