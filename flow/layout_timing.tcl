# Timing of a layout stage at one corner, mode func

# One corner a session, as sign-off times them: with both loaded, the divided
# and forwarded clocks take latency from one corner and data from the other.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

if { [info exists ::env(DEF)] } {
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
  read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
  foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $sram/$macro.lef
  }
  read_def $::env(DEF)
} else {
  read_db $::env(ODB)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed designs are extracted as sign-off extracts them, from the DEF.
if { $::env(PARASITICS) == "extracted" } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

puts "corner $::env(CORNER)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
