# Clock tree: hit_busy branch, SRAM clocks and timing repair

# SDC_FILE is unset in this step, so the constraints come as LAYOUT_SDC. They
# source their parts by paths from the project root.
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

# hit_busy branch
# The busy output leaves about 1.4 ns for the hit_clk tree, and the balanced
# tree takes all of it. The busy flop is hung straight on the link clock mux,
# above the tree's buffers and inverter pairs.
set busy_clock [get_pins -of_objects [get_cells u_core.u_receiver.busy_q*] -filter "is_register_clock"]
set driver [get_pins -of_objects [get_nets -of_objects $busy_clock] -filter "direction == output"]
while { [get_property [get_cells -of_objects $driver] is_buffer] ||
        [get_property [get_cells -of_objects $driver] is_inverter] } {
  set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
}
disconnect_pin [get_nets -of_objects $busy_clock] $busy_clock
connect_pin [get_nets -of_objects $driver] $busy_clock
puts "hit_busy flop clocked from [get_full_name $driver]"

# SRAM clocks
# An SRAM's read path has about 1.4 ns of slack, so an SRAM clocked after the
# registers of its read data fails first. Leaf nets of read-data registers that
# the tree clocks before their SRAM get a buffer of their own.
estimate_parasitics -placement
set margin 0.05
foreach sram [get_cells -filter "is_memory"] {
  set sram_arrival 0.0
  foreach pin [get_pins -of_objects $sram -filter "is_register_clock"] {
    set sram_arrival [expr { max($sram_arrival, [get_property $pin arrival_max_rise]) }]
  }
  set early_pins [dict create]
  foreach output [get_pins -of_objects $sram -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set register [get_cells -of_objects $load]
      if { ![get_property $register is_sequential] } {
        continue
      }
      set clock_pin [get_pins -of_objects $register -filter "is_register_clock"]
      if { [get_property $clock_pin arrival_max_rise] < $sram_arrival + $margin } {
        dict lappend early_pins [get_nets -of_objects $clock_pin] $clock_pin
      }
    }
  }
  dict for {net pins} $early_pins {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lsort -unique $pins] \
      -buffer_name read_clock -net_name read_clock
  }
  puts "[get_full_name $sram]: [dict size $early_pins] read-data leaf nets delayed"
}

# Timing repair
estimate_parasitics -placement
repair_timing_helper

# Scan-in hold
# The functional constraints hold scan_en at 0, so the paths from the scan
# inputs get no hold repair there. Hold is repaired once more under the shift
# constraints, and the functional ones are then read back.
source constraints/shift.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
source $::env(LAYOUT_SDC)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
