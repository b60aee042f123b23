# Picture of release 2.1's strip-mask ECO on the whole die, with the new
# cells highlighted: the register block and the command buffers by the
# register file, the match of each view by its lanes, and the join gates

source $::env(PROJECT_ROOT)/flow/picture_read.tcl
read_def $::env(DEF)
foreach layer {TopVia1 TopMetal1 TopVia2 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}
foreach control {"Nets/Signal" "Nets/Clock" "Nets/Power" "Nets/Ground"} {
  gui::set_display_controls $control visible false
}
select -type Inst -name u_core.u_regs.u_strip_mask.* -highlight 0
select -type Inst -name u_core.mask_eco_* -highlight 0
select -type Inst -name u_core.u_mask_x.* -highlight 1
select -type Inst -name u_core.u_mask_y.* -highlight 2
select -type Inst -name *first_masked* -highlight 3
select -type Inst -name *_join_gate -highlight 4
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.0}] $::env(PNG)
exit
