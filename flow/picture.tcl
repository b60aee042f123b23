# Layout picture from a DEF

source [file dirname [info script]]/picture_read.tcl
read_def $::env(DEF)
set resolution 2.0
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution $::env(PNG)
