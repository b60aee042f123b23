# Wire and via parasitics of the estimates, matched to sign-off's extraction

# Sign-off extracts with cut resistances ten times the kit's estimate and
# scales wire capacitance by 1.12 at the slow corner and 0.88 at the fast one.
# With the kit's values alone the routed layout met 150 MHz by 0.34 ns where
# sign-off found -0.08 ns on the register read mux, so every estimate of the
# flow takes sign-off's values: the kit's layer and wire values are read from
# its file and given again for each corner, scaled.
source $::env(PLATFORM_DIR)/setRC.tcl

set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set kit_values [read $stream]
close $stream
set scales {slow 1.12 fast 0.88}
foreach line [split $kit_values \n] {
  if { [regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance] } {
    dict for {corner scale} $scales {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr { $capacitance * $scale }]
    }
  }
  if { [regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance] } {
    dict for {corner scale} $scales {
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr { $capacitance * $scale }]
    }
  }
}

# Cut resistances in kOhm
foreach {via resistance} {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022} {
  set_layer_rc -via $via -resistance $resistance
}
