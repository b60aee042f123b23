# Flat synthesis of partridge with gatesyn: gatesyn tools/synth.tcl OUT_DIR THREADS

set out [lindex $argv 0]
set_thread_count [lindex $argv 1]

set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

# Slow corner, cells first for the units, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the wire load model of the library is used, which
# more than doubles the area on this kit.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Pads, clock gates, latches, scan flops, hold delays, fill and antenna cells
# are placed by the RTL or by the layout, never picked by synthesis. Input pads
# would otherwise be taken as buffers. The kit's flow also bars sg13g2_dfrbp_2.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
    sg13g2_dlygate4sd*
    sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dfrbp_2
}

# Registers keep their names, their polarity and their duplicates, so that the
# sign-off comparison with the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top partridge [lsort [glob rtl/*.v]]
link_design

# Pads, clock muxes, the divider buffer and clock gates stay as instantiated.
# The constraints name their pins.
set_dont_touch [get_cells -filter "ref_name =~ sg13g2_*"]

read_sdc constraints/func.sdc

# A late derate 5% above the layout's buys margin for placement at about 1% of area.
set_timing_derate -late 1.10 -cell_delay

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
report_self_check > $out/self_check.txt

write_netlist $out/partridge.v
write_reference -all_boxes -findings $out/reference.findings $out/reference.v
