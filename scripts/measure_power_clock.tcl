# Power of one bench run, and the parts of its Clock group

source scripts/measure_power.tcl

# The report puts a cell in the Clock group when every output it has carries a clock, so cells
# without outputs (decaps, antenna diodes) fall in it too. Pads and SRAMs go to groups of their own.
set gate_cells [dict create]
foreach name $env(GATE_CELLS) {
  dict set gate_cells $name 1
}
set other_cells [dict create]
foreach name $env(OTHER_CELLS) {
  dict set other_cells $name 1
}
foreach part {gates tree passive} {
  set count($part) 0
  set power($part) 0.0
}
set scene [sta::cmd_scene]
foreach cell [get_cells -hierarchical *] {
  set reference [get_property $cell ref_name]
  if { [dict exists $other_cells $reference] } {
    continue
  }
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set on_clock 1
  foreach pin $outputs {
    if { ![sta::is_clock $pin] } {
      set on_clock 0
      break
    }
  }
  if { !$on_clock } {
    continue
  }
  if { [dict exists $gate_cells $reference] } {
    set part gates
  } elseif { [llength $outputs] == 0 } {
    set part passive
  } else {
    set part tree
  }
  incr count($part)
  set power($part) [expr { $power($part) + [lindex [sta::instance_power $cell $scene] 3] }]
}
foreach part {gates tree passive} {
  puts [format "clock group %s %d cells %.6e W" $part $count($part) $power($part)]
}
