# Power of one bench run: typical corner, activity of dut from the simulator

foreach liberty $env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $env(NETLIST)
link_design $env(TOP)
read_sdc $env(SDC)
if {[info exists env(SPEF)] && $env(SPEF) != ""} {
  read_spef $env(SPEF)
}

read_saif -scope $env(SCOPE) $env(SAIF)

report_activity_annotation

report_power -digits 5
