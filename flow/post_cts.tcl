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
# the tester may change right at the edge, missed hold. Taken from the pad
# itself, the link registers came 1.5 to 1.9 ns ahead of the mean of the test
# modes' port registers once the clock gates deepened the core tree, over the
# 1.5 ns that sign-off allows. The test input is taken from the pad through
# one delay cell, and the hold repair that follows delays the link inputs to
# match.
set test_input [get_pins u_core.u_link_clock_mux.u_mux/A1]
set clock_root [get_pins u_pad_core_clk/p2c]
disconnect_pin [get_nets -of_objects $test_input] $test_input
connect_pin [get_nets -of_objects $clock_root] $test_input
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $test_input -buffer_name link_test_delay \
  -net_name link_test_delay
puts "link clock mux test input on [get_full_name [get_nets -of_objects $clock_root]], one delay cell"

# Link clock tree
# The balanced tree for the link domain spans the core, up to its reset
# synchronizer in the north, and reaches its registers about 1.8 ns after the
# edge. Sign-off holds the link's port registers, the busy flop among them,
# within 0.5 ns of the mean arrival over every link register, and the
# hit_busy output has about 1.4 ns for the tree. The link domain gets a
# shallow tree of its own from the link clock mux: a root buffer beside the
# mux, a buffer for every eight leaves, and a leaf buffer for every eight
# registers in each 200 um square.
set block [ord::get_db_block]
set link_root [get_nets -of_objects [get_pins u_core.u_link_clock_mux.u_mux/X]]
set busy_register [get_cells u_core.u_receiver.busy_q*]
set link_sinks {}
set tree_buffers {}
set pending [list $link_root]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
      lappend tree_buffers [get_full_name $cell]
      lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend link_sinks $load
    }
  }
}
foreach pin $link_sinks {
  disconnect_pin [get_nets -of_objects $pin] $pin
}
foreach name $tree_buffers {
  set inst [$block findInst $name]
  set output_net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
foreach pin $link_sinks {
  connect_pin $link_root $pin
}
puts "link tree: [llength $tree_buffers] buffers removed, [llength $link_sinks] sinks"

# Sinks by 200 um square, as {x y pin} in microns
set squares [dict create]
foreach pin $link_sinks {
  if { [get_full_name [get_cells -of_objects $pin]] == [get_full_name $busy_register] } {
    continue
  }
  set box [[$block findITerm [get_full_name $pin]] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2000.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]
  dict lappend squares "[expr { int($x / 200) }] [expr { int($y / 200) }]" [list $x $y $pin]
}

proc centroid { entries } {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    set x [expr { $x + [lindex $entry 0] }]
    set y [expr { $y + [lindex $entry 1] }]
  }
  list [expr { $x / [llength $entries] }] [expr { $y / [llength $entries] }]
}

# Buffers before groups of up to eight loads, in order of x, as {x y input_pin}
proc buffer_groups { entries cell name } {
  set entries [lsort -real -index 0 $entries]
  set count [expr { ([llength $entries] + 7) / 8 }]
  set size [expr { ([llength $entries] + $count - 1) / $count }]
  set buffers {}
  for {set first 0} {$first < [llength $entries]} {incr first $size} {
    set group [lrange $entries $first [expr { $first + $size - 1 }]]
    set location [centroid $group]
    set pins [lmap entry $group { lindex $entry 2 }]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name $name -net_name $name]
    lappend buffers [list {*}$location [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"]]
  }
  return $buffers
}

set leaves {}
dict for {square entries} $squares {
  lappend leaves {*}[buffer_groups $entries sg13g2_buf_8 link_leaf]
}
set branches [buffer_groups $leaves sg13g2_buf_16 link_branch]
set mux_location [[$block findInst u_core.u_link_clock_mux.u_mux] getLocation]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap entry $branches { lindex $entry 2 }] \
  -location [list [expr { [lindex $mux_location 0] / 1000.0 }] [expr { [lindex $mux_location 1] / 1000.0 }]] \
  -buffer_name link_root -net_name link_root
puts "link tree: [llength $leaves] leaf and [llength $branches] branch buffers"

# hit_busy branch
# The busy flop stays on the link clock mux, ahead of the tree. Buffers of
# about 0.1 ns go ahead of its clock pin until it lies 0.5 ns or less ahead
# of the mean over the other link registers. Extraction puts the tree's
# registers about 0.2 ns earlier than the placement estimate and the busy flop
# 0.1 ns earlier, so the routed gap is about 0.1 ns under the port skew limit.
estimate_parasitics -placement
set busy_clock [get_pins -of_objects $busy_register -filter "is_register_clock"]
set total 0.0
set count 0
foreach pin $link_sinks {
  if { $pin != $busy_clock } {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
}
set link_mean [expr { $total / $count }]
for {set count 0} {$count < 8} {incr count} {
  if { $link_mean - [get_property $busy_clock arrival_max_rise] <= 0.5 } {
    break
  }
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $busy_clock -buffer_name busy_clock_delay \
    -net_name busy_clock_delay
  estimate_parasitics -placement
}
puts [format "hit_busy clock at %.3f ns after %d buffers, link registers at %.3f ns on average" \
  [get_property $busy_clock arrival_max_rise] $count $link_mean]

# Divider clock
# The tree clocks the seed divider's flop early on purpose, about 1 ns after
# the edge. In the test modes it ends a scan chain, and sign-off holds the
# test modes' port registers within 1.5 ns of their mean, which the gated
# core tree puts at about 2.6 ns (1.59 ns over in run gate-4). Buffers of
# about 0.1 ns go ahead of its clock pin until it lies 1.3 ns or less ahead
# of the mean over the core's registers. The seed port registers follow it by
# the same amount, so the seed port keeps its timing to seed_clk.
estimate_parasitics -placement
set divider_clock [get_pins u_core.u_seed.u_divider.divided*/CLK]
set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if { [string match "sg13g2_slgcp*" [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] } {
    set total [expr { $total + $arrival }]
    incr count
  }
}
set core_mean [expr { $total / $count }]
for {set count 0} {$count < 8} {incr count} {
  if { $core_mean - [get_property $divider_clock arrival_max_rise] <= 1.3 } {
    break
  }
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $divider_clock -buffer_name divider_clock_delay \
    -net_name divider_clock_delay
  estimate_parasitics -placement
}
puts [format "divider clock at %.3f ns after %d buffers, core registers at %.3f ns on average" \
  [get_property $divider_clock arrival_max_rise] $count $core_mean]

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
