# Picture of release 1.3's scan enable ECO: the scan_en pad, the delay chain in
# the row under it and the routed nets from the pad to the distribution, with
# the chain's cells and nets highlighted

source [file dirname [info script]]/picture_read.tcl
read_def $::env(DEF)
set area {1000 1560 1480 1990}
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}
# The supply straps and rings above Metal5 would hide the chain.
foreach layer {TopVia1 TopMetal1 TopVia2 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}
# Other signal and clock wires would hide the nets of the chain, which stay
# drawn as highlights.
foreach control {"Nets/Signal" "Nets/Clock"} {
  gui::set_display_controls $control visible false
}
foreach net {scan_en_root scan_en_chain_0 scan_en_chain_1 scan_en_chain_2 scan_en_chain_3 scan_en_chain_4 _00822_} {
  select -type Net -name $net -highlight 0
}
select -type Inst -name scan_en_* -highlight 1
select -type Inst -name u_pad_scan_en -highlight 2
save_image -area $area -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.4}] $::env(PNG)
exit
