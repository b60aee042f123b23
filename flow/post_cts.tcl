# Clock tree: hit_busy branch, SRAM clocks and timing repair

# SDC_FILE is unset in this step, so the constraints come as LAYOUT_SDC. They
# source their parts by paths from the project root.
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

# Test clock of the link domain
# In the test modes the link registers take core_clk through the link clock
# mux. The tree builder hangs the mux's test input on a leaf of the core_clk
# tree, so that the link tree started 2.5 ns late and the link inputs, which
# the tester may change right at the edge, missed hold. The test input is
# taken from the core_clk pad itself, which the mux lies beside.
set test_input [get_pins u_core.u_link_clock_mux.u_mux/A1]
set clock_root [get_pins u_pad_core_clk/p2c]
disconnect_pin [get_nets -of_objects $test_input] $test_input
connect_pin [get_nets -of_objects $clock_root] $test_input
puts "link clock mux test input on [get_full_name [get_nets -of_objects $clock_root]]"

# Link port registers
# The balanced link tree also reaches the FIFOs' SRAMs, and clocks the 19 port
# registers along the south edge about 1.7 ns after the edge, which leaves the
# busy flop, held within 0.5 ns of them, little output margin. The port
# registers get a shallow tree of their own from the link clock mux: a buffer
# beside the mux and one leaf buffer for each group of up to 7 registers.
set block [ord::get_db_block]
set link_mux [$block findInst u_core.u_link_clock_mux.u_mux]
set link_root [get_nets -of_objects [get_pins u_core.u_link_clock_mux.u_mux/X]]
set port_registers [get_cells {u_core.u_receiver.link_data* u_core.u_receiver.link_valid*}]
set old_leaves {}
set entries {}
foreach cell $port_registers {
  set pin [get_pins -of_objects $cell -filter "is_register_clock"]
  set net [get_nets -of_objects $pin]
  lappend old_leaves [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  disconnect_pin $net $pin
  connect_pin $link_root $pin
  lappend entries [list {*}[[$block findInst [get_full_name $cell]] getLocation] $pin]
}
set entries [lsort -integer -index 0 $entries]
set group_count [expr { ([llength $entries] + 6) / 7 }]
set group_size [expr { ([llength $entries] + $group_count - 1) / $group_count }]
set leaf_inputs {}
for {set first 0} {$first < [llength $entries]} {incr first $group_size} {
  set group [lrange $entries $first [expr { $first + $group_size - 1 }]]
  set x 0.0
  set y 0.0
  set pins {}
  foreach entry $group {
    set x [expr { $x + [lindex $entry 0] }]
    set y [expr { $y + [lindex $entry 1] }]
    lappend pins [lindex $entry 2]
  }
  set location [list [expr { $x / [llength $group] / 1000.0 }] [expr { $y / [llength $group] / 1000.0 }]]
  set leaf [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
    -buffer_name link_port_clock -net_name link_port_clock]
  lappend leaf_inputs [get_pins -of_objects [get_cells [$leaf getName]] -filter "direction == input"]
}
set mux_location [$link_mux getLocation]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $leaf_inputs \
  -location [list [expr { [lindex $mux_location 0] / 1000.0 }] [expr { [lindex $mux_location 1] / 1000.0 }]] \
  -buffer_name link_port_root -net_name link_port_root

# Tree buffers left without loads go, up to the first one still in use.
foreach leaf [lsort -unique $old_leaves] {
  set inst [$block findInst [get_full_name $leaf]]
  while { $inst != "NULL" && [get_property [get_cells [$inst getName]] is_buffer] } {
    set output [$inst getFirstOutput]
    if { [llength [[$output getNet] getITerms]] > 1 } {
      break
    }
    set input_net {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input_net [$iterm getNet]
      }
    }
    set output_net [$output getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    set inst NULL
    if { $input_net != "" } {
      set driver [$input_net getFirstOutput]
      if { $driver != "NULL" } {
        set inst [$driver getInst]
      }
    }
  }
}
puts "link port registers on [llength $leaf_inputs] leaf buffers from the link clock mux"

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

# The hit_busy flop must still be clocked within the port skew limit (0.5 ns)
# of the mean of the link's port registers, and no later than about 1.4 ns,
# which its output budget allows at the slow corner. Buffers of about 0.1 ns
# go ahead of its clock pin until it lies 0.45 ns or less ahead of the others'
# mean, or reaches 1.3 ns. The placement estimate reads the link tree up to
# 0.3 ns later than extraction, and the busy branch within 0.03 ns of it.
estimate_parasitics -placement
set port_registers [get_cells {u_core.u_receiver.link_data* u_core.u_receiver.link_valid*}]
set total 0.0
foreach pin [get_pins -of_objects $port_registers -filter "is_register_clock"] {
  set total [expr { $total + [get_property $pin arrival_max_rise] }]
}
set port_mean [expr { $total / [llength $port_registers] }]
for {set count 0} {$count < 8} {incr count} {
  set busy_arrival [get_property $busy_clock arrival_max_rise]
  if { $port_mean - $busy_arrival <= 0.45 || $busy_arrival >= 1.3 } {
    break
  }
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $busy_clock -buffer_name busy_clock_delay \
    -net_name busy_clock_delay
  estimate_parasitics -placement
}
puts [format "hit_busy clock at %.3f ns after %d buffers, link port registers at %.3f ns" \
  [get_property $busy_clock arrival_max_rise] $count $port_mean]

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
