# Scan hold after global routing

# Test-mode hold was repaired after the tree under the shift constraints, but
# the repair after global routing sees only the functional ones and may take
# those buffers back or leave a few picoseconds short. Hold is repaired once
# more under the shift constraints with global-route parasitics, and the new
# cells are routed globally before the guides are written again.
cd $::env(PROJECT_ROOT)
global_route -start_incremental
source constraints/shift.sdc
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_scan_hold.rpt
source $::env(LAYOUT_SDC)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
