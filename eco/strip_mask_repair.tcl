# Strip masks: setup and hold repair of the routed ECO, then fill
#
# The first stage's layout is extracted outside this script as sign-off
# extracts it (flow/extract.tcl) and read here at the slow corner's
# capacitance, with sign-off's 5% derates. Release 2.0's cells keep their
# sizes and places; the repair may put buffers on any net. The changed nets
# are routed again and the fill of Metal1 to Metal5 is laid again by the
# flow's rules.
#
# Environment: START_ODB (the first stage's), ECO_ODB, ECO_DEF, ECO_NETLIST,
# ECO_REPORTS, RELEASE_CELLS (the first stage's list of release 2.0's cells),
# SPEF (slow corner), LIB_FILES, SDC_FILE, FILL_RULES, PLATFORM_DIR,
# PROJECT_ROOT, MIN_ROUTING_LAYER and MAX_ROUTING_LAYER.

read_db $::env(START_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set removable {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_1 sg13g2_fill_2}
source $::env(PROJECT_ROOT)/eco/strip_mask_procs.tcl

load_release_cells $::env(RELEASE_CELLS)
set new_nets [dict create]
set new_cells {}
set is_new [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] && [[$inst getMaster] getName] ni $removable } {
    lappend new_cells $inst
    dict set is_new [$inst getName] 1
  }
}
set fill_names [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] mask_eco_fill_*]]
puts "MASK_ECO [llength $new_cells] cells of the first stage"

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
puts "MASK_ECO before repair:"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

set masters [dict create]
foreach inst $new_cells {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
source $::env(PROJECT_ROOT)/flow/fastroute.tcl
global_route -start_incremental
set fillers [lift_fillers]
hold_release cells
set count_before [llength $new_cells]
# Release 2.0's register read paths kept 0.338 ns at 150 MHz and its FIFO read
# 0.342 ns. A setup margin of 0.3 ns takes up the paths that the joins
# lengthen and leaves the FIFO read as it is.
repair_timing -setup -hold -setup_margin 0.3 -hold_margin 0.05
detailed_placement
puts "MASK_ECO repair added [free_release] cells"
set changed [lrange $new_cells $count_before end]
dict for {name master} $masters {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [[$inst getMaster] getName] ne $master } { lappend changed $inst }
}
restore_fillers $fillers
route_changes [nets_of $changed] repaired
puts "MASK_ECO after repair (the changed nets by estimate):"
report_worst_slack -max
report_worst_slack -min

density_fill -rules $::env(FILL_RULES)
check_release_cells
write_results
