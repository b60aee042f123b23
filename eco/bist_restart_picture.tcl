# Pictures of release 2.2's BIST restart ECO: the whole die with the BIST
# sequencer highlighted, and the sequencer's corner with the three new cells

source $::env(PROJECT_ROOT)/flow/picture_read.tcl
read_def $::env(DEF)
foreach layer {TopVia1 TopMetal1 TopVia2 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}
foreach control {"Nets/Signal" "Nets/Clock" "Nets/Power" "Nets/Ground"} {
  gui::set_display_controls $control visible false
}
select -type Inst -name u_core.u_mbist.*_DFF* -highlight 2
select -type Inst -name u_core.u_mbist.bist_eco_* -highlight 0
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.0}] $::env(PNG)

# The new cells lie within 10 um of the gates that they drive.
set box {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match u_core.u_mbist.bist_eco_* [$inst getName]] } {
    set cell [$inst getBBox]
    if { $box eq {} } {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr { min($x0, [$cell xMin]) }] [expr { min($y0, [$cell yMin]) }] \
        [expr { max($x1, [$cell xMax]) }] [expr { max($y1, [$cell yMax]) }]]
    }
  }
}
lassign $box x0 y0 x1 y1
set margin 20
save_image -area [list [expr { [ord::dbu_to_microns $x0] - $margin }] [expr { [ord::dbu_to_microns $y0] - $margin }] \
  [expr { [ord::dbu_to_microns $x1] + $margin }] [expr { [ord::dbu_to_microns $y1] + $margin }]] \
  -resolution 0.4 $::env(ZOOM_PNG)
exit
