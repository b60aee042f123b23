# core_clk insertion delay and skew at the slow corner, mode func

foreach lib $::env(LIB_FILES) {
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
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(PARASITICS) == "extracted" } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set max_insertion 3.5
if { [info exists ::env(CLOCK_MAX_INSERTION)] } {
  set max_insertion $::env(CLOCK_MAX_INSERTION)
}
set max_skew 0.6
if { [info exists ::env(CLOCK_MAX_SKEW)] } {
  set max_skew $::env(CLOCK_MAX_SKEW)
}

set registers [dict create]
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}

# Registers that make a generated clock are part of the clock network: the
# tree clocks them early on purpose, so that the divided domain lines up with
# core_clk. They are listed, and kept out of the figures.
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

# Register and SRAM clock pins of core_clk. Registers of the link, SPI and
# seed domains share its clock muxes, so each pin is kept only if core_clk is
# among the clocks that reach it in this mode.
proc core_clk_reaches { pin } {
  foreach clock [get_property $pin clocks] {
    if { [get_name $clock] == "core_clk" } {
      return 1
    }
  }
  return 0
}

set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if { ![core_clk_reaches $pin] } {
    continue
  }
  set instance [get_full_name [get_cells -of_objects $pin]]
  set arrival [get_property $pin arrival_max_rise]
  if { $instance in $clock_sources } {
    puts [format "clock source %s at %.3f ns, left out" [get_full_name $pin] $arrival]
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}

if { [llength $arrivals] == 0 } {
  puts "CLOCK FAIL no register clock pin of core_clk"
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

puts [format "core_clk sinks %d" $count]
puts [format "core_clk insertion max %.3f ns at %s" $latest $latest_pin]
puts [format "core_clk insertion min %.3f ns at %s" $earliest $earliest_pin]
puts [format "core_clk insertion mean %.3f ns" $mean]
puts [format "core_clk skew %.3f ns" $skew]

# SRAM clock against its read-data registers
foreach sram [get_cells -filter "is_memory"] {
  set sram_arrival ""
  foreach pin [get_pins -of_objects $sram -filter "is_register_clock"] {
    if { [core_clk_reaches $pin] } {
      set arrival [get_property $pin arrival_max_rise]
      if { $sram_arrival == "" || $arrival > $sram_arrival } {
        set sram_arrival $arrival
      }
    }
  }
  set register_arrival ""
  foreach output [get_pins -of_objects $sram -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if { ![dict exists $registers [get_full_name $cell]] } {
        continue
      }
      foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
        set arrival [get_property $clock_pin arrival_max_rise]
        if { $register_arrival == "" || $arrival < $register_arrival } {
          set register_arrival $arrival
        }
      }
    }
  }
  if { $sram_arrival == "" || $register_arrival == "" } {
    continue
  }
  puts [format "sram %s clock %.3f ns, earliest read register %.3f ns, lead %+.3f ns" \
    [get_full_name $sram] $sram_arrival $register_arrival [expr { $register_arrival - $sram_arrival }]]
}

set failures 0
if { $latest > $max_insertion } {
  puts [format "CLOCK FAIL insertion %.3f ns over %.3f ns" $latest $max_insertion]
  incr failures
}
if { $skew > $max_skew } {
  puts [format "CLOCK FAIL skew %.3f ns over %.3f ns" $skew $max_skew]
  incr failures
}
if { $failures > 0 } {
  exit 1
}
puts [format "CLOCK PASS insertion %.3f ns (limit %.3f), skew %.3f ns (limit %.3f)" \
  $latest $max_insertion $skew $max_skew]
