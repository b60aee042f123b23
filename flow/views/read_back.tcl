# Hand-off netlist, SPEF and SDC read back into the timer at one corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design partridge
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

# The port nets reach the bond pads without a wire, and the SRAMs' unused
# A_DOUT outputs drive nothing, so about 240 drivers show as unannotated.
report_parasitic_annotation

puts [format "read-back %s setup %.6f hold %.6f" $::env(CORNER) [worst_slack -max] [worst_slack -min]]
