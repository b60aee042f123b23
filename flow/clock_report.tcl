# core_clk insertion delay and skew through the clock gates, and the gate enable checks, one mode and
# one corner a session

set mode $::env(MODE)
set corner $::env(CORNER)

# Clock gate enable checks must stay as the libraries give them
proc constraint_files { file } {
  set files [list $file]
  set stream [open $file r]
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s*source\s+(\S+)} $line -> sourced] } {
      lappend files {*}[constraint_files $sourced]
    }
  }
  close $stream
  return $files
}

set relaxed {}
foreach file [constraint_files $::env(SDC_FILE)] {
  set stream [open $file r]
  set number 0
  foreach line [split [read $stream] \n] {
    incr number
    if { [regexp {^[^#]*\m(set_disable_clock_gating_check|set_clock_gating_check)\M} $line -> command] } {
      lappend relaxed "$command in $file line $number"
    }
  }
  close $stream
}
if { [llength $relaxed] > 0 } {
  foreach entry $relaxed {
    puts "CLOCK FAIL $mode $corner, $entry"
  }
  exit 1
}

# Libraries of one corner
set corner_tags {slow _slow_ fast _fast_ typical _typ_}
if { ![dict exists $corner_tags $corner] } {
  puts "CLOCK FAIL $mode $corner, unknown corner"
  exit 1
}
foreach lib $::env(LIB_FILES) {
  if { ![string match "*[dict get $corner_tags $corner]*" [file tail $lib]] } {
    puts "CLOCK FAIL $mode $corner, library [file tail $lib] is of another corner"
    exit 1
  }
  read_liberty $lib
}

# The routed design is read from its DEF and extracted as sign-off extracts it.
# The router's own extractor counts the bond pads' metal into the port nets,
# about 1.6 pF each, which sign-off does not.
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

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(PARASITICS) {
  estimated {
    estimate_parasitics -placement
  }
  extracted {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SPEF)
    read_spef $::env(SPEF)
  }
  spef {
    read_spef $::env(SPEF)
  }
  default {
    puts "CLOCK FAIL $mode $corner, unknown parasitics $::env(PARASITICS)"
    exit 1
  }
}

set max_insertion 3.5
if { [info exists ::env(CLOCK_MAX_INSERTION)] } {
  set max_insertion $::env(CLOCK_MAX_INSERTION)
}
set max_skew 0.6
if { [info exists ::env(CLOCK_MAX_SKEW)] } {
  set max_skew $::env(CLOCK_MAX_SKEW)
}

# Clock gates hold a latch, and the timer may take them for registers.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*" *]
set gate_names [dict create]
foreach gate $gates {
  dict set gate_names [get_full_name $gate] 1
}

set registers [dict create]
foreach register [all_registers -cells] {
  if { ![dict exists $gate_names [get_full_name $register]] } {
    dict set registers [get_full_name $register] 1
  }
}

proc core_clk_reaches { pin } {
  foreach clock [get_property $pin clocks] {
    if { [get_name $clock] == "core_clk" } {
      return 1
    }
  }
  return 0
}

# Clock pins of the tree
# The link, SPI and seed registers share the clock muxes of core_clk, and in the
# test modes the muxes pass core_clk to them through their own trees. So the
# tree's pins are found in mode func, written to the sink list, and the other
# modes measure exactly the pins of that list.
set sink_list $::env(SINK_LIST)
if { [info exists ::env(FIND_SINKS)] } {
  if { $mode != "func" } {
    puts "CLOCK FAIL $mode $corner, the sink list is found in mode func only"
    exit 1
  }

  # Registers that make a generated clock are part of the clock network: the
  # tree clocks them early on purpose, so that the divided domain lines up
  # with core_clk. They are listed as sources, and kept out of the figures.
  set clock_sources {}
  foreach clock [all_clocks] {
    if { ![get_property $clock is_generated] } {
      continue
    }
    foreach source [get_property $clock sources] {
      if { [get_property $source is_port] } {
        continue
      }
      set cell [get_cells -of_objects $source]
      while { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
      }
      if { [dict exists $registers [get_full_name $cell]] } {
        lappend clock_sources [get_full_name $cell]
      }
    }
  }

  set lines {}
  foreach gate $gates {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if { [get_property $pin lib_pin_name] == "CLK" && [core_clk_reaches $pin] } {
        lappend lines "gate [get_full_name $pin]"
      }
    }
  }
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { ![core_clk_reaches $pin] || [dict exists $gate_names $cell] } {
      continue
    }
    if { $cell in $clock_sources } {
      lappend lines "source [get_full_name $pin]"
    } else {
      lappend lines "sink [get_full_name $pin]"
    }
  }
  set stream [open $sink_list w]
  puts $stream [join [lsort $lines] \n]
  close $stream
}

set listed [dict create]
set stream [open $sink_list r]
while { [gets $stream line] >= 0 } {
  if { [regexp {^(sink|source|gate) (\S+)$} $line -> kind name] } {
    dict set listed $name $kind
  }
}
close $stream

# Arrivals
# Pins are looked up by name among the clock pins, because a pattern search
# takes the brackets of bus and generate names as wildcards. A listed pin
# counts only when core_clk alone reaches it, because the pin's arrival is the
# latest over every clock at it.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if { ![dict exists $gate_names [get_full_name [get_cells -of_objects $pin]]] } {
    dict set clock_pins [get_full_name $pin] $pin
  }
}
set gate_pins [dict create]
foreach gate $gates {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] == "CLK" } {
      dict set gate_pins [get_full_name $pin] $pin
    }
  }
}

proc core_clk_arrival { name } {
  if { [dict exists $::clock_pins $name] } {
    set pin [dict get $::clock_pins $name]
  } elseif { [dict exists $::gate_pins $name] } {
    set pin [dict get $::gate_pins $name]
  } else {
    return "missing"
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] != "core_clk" } {
    return "no core_clk arrival"
  }
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    return "no arrival"
  }
  return $arrival
}

set arrivals {}
set unmeasured {}
set gates_on_tree 0
dict for {name kind} $listed {
  set arrival [core_clk_arrival $name]
  if { ![string is double -strict $arrival] } {
    lappend unmeasured "$name ($arrival)"
  } elseif { $kind == "source" } {
    puts [format "clock source %s at %.3f ns, left out" $name $arrival]
  } elseif { $kind == "gate" } {
    puts [format "gate %s at %.3f ns" $name $arrival]
    incr gates_on_tree
  } else {
    lappend arrivals [list $arrival $name]
  }
}

set others 0
dict for {name pin} $clock_pins {
  if { ![dict exists $listed $name] && [core_clk_reaches $pin] } {
    incr others
  }
}
if { $others > 0 } {
  puts "other clock pins reached by core_clk $others, not measured"
}

# Registers behind the gates, through the buffers and inverters of their subtrees
set failures {}
set missing {}
set behind 0
foreach gate $gates {
  set outputs [get_pins -of_objects $gate -filter "direction == output"]
  while { [llength $outputs] > 0 } {
    set outputs [lassign $outputs output]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
        lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif { [get_property $load is_register_clock] } {
        incr behind
        set name [get_full_name $load]
        if { ![dict exists $listed $name] || [dict get $listed $name] != "sink" } {
          lappend missing "$name behind gate [get_full_name $gate] is not a sink"
        }
      }
    }
  }
}
puts [format "gates %d, %d of them on the tree, registers behind them %d" [llength $gates] $gates_on_tree $behind]
lappend failures {*}[lrange $missing 0 19]
if { [llength $missing] > 20 } {
  lappend failures "[expr { [llength $missing] - 20 }] more registers behind gates are not sinks"
}
if { $gates_on_tree != [llength $gates] } {
  lappend failures [format "%d of %d clock gates on the core_clk tree" $gates_on_tree [llength $gates]]
}

# Clock gate enables against the gate cell's own setup and hold arcs
set setup ""
set hold ""
set setup_gates [dict create]
set hold_gates [dict create]
foreach gate $gates {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] == "CLK" } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && abs($slack) < 1e6 } {
      dict set setup_gates [get_full_name $gate] 1
      if { $setup == "" || $slack < $setup } {
        set setup $slack
        set setup_pin [get_full_name $pin]
      }
    }
    set slack [get_property $pin slack_min]
    if { [string is double -strict $slack] && abs($slack) < 1e6 } {
      dict set hold_gates [get_full_name $gate] 1
      if { $hold == "" || $slack < $hold } {
        set hold $slack
        set hold_pin [get_full_name $pin]
      }
    }
  }
}
set checked [dict size $setup_gates]
if { $setup == "" || $hold == "" } {
  lappend failures "no setup or hold check at the enables of [llength $gates] clock gates"
  puts "GATE_ENABLE $mode $corner setup [expr { $setup == "" ? "none" : $setup }]\
    hold [expr { $hold == "" ? "none" : $hold }], fail"
} else {
  set gate_failures [llength $failures]
  if { $setup < 0 } {
    lappend failures [format "gate enable setup %.3f ns at %s" $setup $setup_pin]
  }
  if { $hold < 0 } {
    lappend failures [format "gate enable hold %.3f ns at %s" $hold $hold_pin]
  }
  if { $checked != [llength $gates] || [dict size $hold_gates] != [llength $gates] } {
    lappend failures [format "setup checked at %d and hold at %d of %d clock gates" \
      $checked [dict size $hold_gates] [llength $gates]]
  }
  puts [format "GATE_ENABLE %s %s setup %.3f hold %.3f ns (%s, %s), %d gates, %s" $mode $corner $setup $hold \
    $setup_pin $hold_pin $checked [expr { [llength $failures] > $gate_failures ? "fail" : "pass" }]]
}

if { [llength $unmeasured] > 0 || [llength $arrivals] == 0 } {
  foreach failure $failures {
    puts "CLOCK FAIL $mode $corner, $failure"
  }
  puts [format "core_clk %s %s not measured, %d of %d listed pins without an arrival" \
    $mode $corner [llength $unmeasured] [dict size $listed]]
  foreach entry [lrange $unmeasured 0 19] {
    puts "CLOCK FAIL $mode $corner, $entry"
  }
  if { [dict size $listed] == 0 } {
    puts "CLOCK FAIL $mode $corner, empty sink list"
  }
  exit 1
}

# Insertion delay is the late rising arrival from the core_clk pad, with the
# constraints' derate.
set arrivals [lsort -real -index 0 $arrivals]
set sum 0.0
foreach entry $arrivals {
  set sum [expr { $sum + [lindex $entry 0] }]
}
set count [llength $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set mean [expr { $sum / $count }]
set skew [expr { $latest - $earliest }]

puts [format "sinks %d" $count]
puts [format "latest %.3f ns at %s" $latest $latest_pin]
puts [format "earliest %.3f ns at %s" $earliest $earliest_pin]

# SRAM clocks against each other and against the read-data registers
# The read data is timed from the functional clock pin alone, and the BIST
# clock pin of the read port has no arc to it, so the two must arrive together. At
# 150 MHz the FIFOs' read leaves about 0.5 ns (Specification, Timing budgets),
# so a macro may come at most 0.1 ns after the earliest register that takes
# its read data, although the skew limit would allow 0.6 ns.
set max_pin_spread 0.1
set max_sram_late 0.1
if { [info exists ::env(CLOCK_MAX_SRAM_LATE)] } {
  set max_sram_late $::env(CLOCK_MAX_SRAM_LATE)
}
foreach sram [get_cells -filter "is_memory"] {
  # Read ports are those whose data reaches a register
  set register_arrival ""
  set read_ports {}
  foreach output [get_pins -of_objects $sram -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if { ![dict exists $registers [get_full_name $cell]] } {
        continue
      }
      lappend read_ports [string index [get_property $output lib_pin_name] 0]
      foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
        set arrival [get_property $clock_pin arrival_max_rise]
        if { $register_arrival == "" || $arrival < $register_arrival } {
          set register_arrival $arrival
        }
      }
    }
  }
  set earliest_pin ""
  set latest_pin ""
  foreach pin [get_pins -of_objects $sram -filter "is_register_clock"] {
    if { [string index [get_property $pin lib_pin_name] 0] ni $read_ports || ![core_clk_reaches $pin] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $latest_pin == "" || $arrival > $latest_pin } {
      set latest_pin $arrival
    }
    if { $earliest_pin == "" || $arrival < $earliest_pin } {
      set earliest_pin $arrival
    }
  }
  if { $latest_pin == "" || $register_arrival == "" } {
    lappend failures "[get_full_name $sram] has no read clock pin or read register on core_clk"
    continue
  }
  set lead [expr { $register_arrival - $latest_pin }]
  set spread [expr { $latest_pin - $earliest_pin }]
  puts [format "sram %s read clock %.3f ns, its pins within %.3f ns, earliest read register %.3f ns, lead %+.3f ns" \
    [get_full_name $sram] $latest_pin $spread $register_arrival $lead]
  if { -$lead > $max_sram_late } {
    lappend failures [format "%s clocked %.3f ns after its earliest read register, over %.3f ns" \
      [get_full_name $sram] [expr { -$lead }] $max_sram_late]
  }
  if { $spread > $max_pin_spread } {
    lappend failures [format "%s read clock pins %.3f ns apart, over %.3f ns" [get_full_name $sram] $spread \
      $max_pin_spread]
  }
}

# Limits
if { $latest > $max_insertion } {
  lappend failures [format "insertion %.3f ns over %.3f ns" $latest $max_insertion]
}
if { $skew > $max_skew } {
  lappend failures [format "skew %.3f ns over %.3f ns" $skew $max_skew]
}
set verdict [expr { [llength $failures] > 0 ? "fail" : "pass" }]
puts [format "core_clk %s %s insertion max %.3f min %.3f mean %.3f ns, skew %.3f ns, %s" \
  $mode $corner $latest $earliest $mean $skew $verdict]
foreach failure $failures {
  puts "CLOCK FAIL $mode $corner, $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
