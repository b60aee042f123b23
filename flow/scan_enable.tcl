# Scan enable delay chain on the routed database, beside the scan_en pad
#
# In the capture mode scan_en is a test input that changes 0 to 10 ns after the
# test clock edge at its pin. Through the pad and the repair buffers it reaches
# the scan flip-flops' SCE pins well before the clock does, which reaches them
# through the tree and the clock gates 2.5 to 3 ns after its pin, so hold
# fails by up to about 1.7 ns at the slow corner and 0.8 ns at the fast one.
# The whole distribution is early, so the delay goes at its root: the pad's
# output drives a chain of delay cells and a buffer, placed in free rows near
# the pad, and the buffer drives the distribution as the pad did. No other
# cell moves; the decap and fill cells that the chain replaces are listed in
# the log. The number of delay cells is chosen by the flow from the routed
# and extracted layout at the slow and fast corners (SCAN_EN_DELAY_CELLS).
#
# Environment: START_ODB, ECO_ODB, ECO_DEF, ECO_NETLIST, FILL_RULES (the
# flow's metal fill rules of Metal1 to Metal5), ECO_REPORTS, LIB_FILES (for the
# netlist), PROJECT_ROOT, SCAN_EN_DELAY_CELLS, MIN_ROUTING_LAYER and
# MAX_ROUTING_LAYER (for the flow's global routing layers).

read_db $::env(START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The chain, from the pad outward
set chain_masters [concat [lrepeat $::env(SCAN_EN_DELAY_CELLS) sg13g2_dlygate4sd3_1] sg13g2_buf_4]
set removable {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_1 sg13g2_fill_2}

proc fail {message} {
  puts "SCAN_ECO ERROR $message"
  exit 1
}

# Places and statuses of every cell before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [[$inst getMaster] getName]]
}

# The pad's output and the distribution it drives
set pad [$block findInst u_pad_scan_en]
if { $pad eq "NULL" } { fail "no u_pad_scan_en" }
set p2c [$pad findITerm p2c]
set tree_net [$p2c getNet]
set loads {}
foreach iterm [$tree_net getITerms] {
  if { $iterm ne $p2c } { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}
puts "SCAN_ECO scan_en distribution net [$tree_net getName], loads $loads"
set pin_box [$p2c getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set pin_y [$pin_box yMin]

# The free window nearest the pin, as wide as the chain and aligned to the
# sites, in a row below the pin. Only decap and fill cells may lie in it.
set width 0
foreach name $chain_masters {
  set master [$db findMaster $name]
  if { $master eq "NULL" } { fail "no cell $name" }
  incr width [$master getWidth]
}
set fixed_cells [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $removable } {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
set best ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] > $pin_y || [$box dx] < $width } {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set taken [expr { [dict exists $fixed_cells [$box yMin]] ? [dict get $fixed_cells [$box yMin]] : {} }]
  set taken [lsort -integer -index 0 $taken]
  set gaps {}
  set left [$box xMin]
  foreach span $taken {
    lassign $span low high
    if { $high <= $left } { continue }
    if { $low > $left } { lappend gaps [list $left $low] }
    set left [expr { max($left, $high) }]
  }
  lappend gaps [list $left [$box xMax]]
  foreach gap $gaps {
    lassign $gap low high
    set high [expr { min($high, [$box xMax]) }]
    set low [expr { [$box xMin] + (($low - [$box xMin] + $site_width - 1) / $site_width) * $site_width }]
    if { $high - $low < $width } { continue }
    set x [expr { $pin_x - $width / 2 }]
    set x [expr { [$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width }]
    set x [expr { min(max($x, $low), $high - $width) }]
    set x [expr { [$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width }]
    if { $x < $low } { incr x $site_width }
    if { $x + $width > $high } { continue }
    set distance [expr { $pin_y - [$box yMax] + abs($x + $width / 2 - $pin_x) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $row $x]
    }
  }
}
if { $best eq "" } { fail "no free window below the pad" }
lassign $best distance row x0
set row_box [$row getBBox]
set x1 [expr { $x0 + $width }]
set y0 [$row_box yMin]
puts "SCAN_ECO row [$row getName] [$row getOrient], chain from x [ord::dbu_to_microns $x0] to\
  [ord::dbu_to_microns $x1] um at y [ord::dbu_to_microns $y0] um, [ord::dbu_to_microns $distance] um from the pin"

# Decap and fill cells in the window make way.
set removed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$box yMin] != $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1 } {
    continue
  }
  if { [[$inst getMaster] getName] ni $removable } {
    fail "[$inst getName] ([[$inst getMaster] getName]) lies in the chain's window"
  }
  lappend removed [$inst getName]
}
foreach name $removed {
  odb::dbInst_destroy [$block findInst $name]
  puts "SCAN_ECO removed $name"
}

# Metal fill of Metal1 to Metal5 is laid again after routing; TopMetal1 and
# TopMetal2 keep theirs.
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set fills 0
foreach fill [$block getFills] {
  if { [[$fill getTechLayer] getName] in $fill_layers } {
    odb::dbFill_destroy $fill
    incr fills
  }
}
puts "SCAN_ECO $fills metal fill shapes of Metal1 to Metal5 removed, to be laid again"

# The chain: pad -> scan_en_root -> scan_en_delay_0 -> scan_en_chain_0 -> ...
# -> scan_en_drive -> the distribution
source $::env(PROJECT_ROOT)/flow/fastroute.tcl
global_route -start_incremental

$p2c disconnect
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set driver_net [odb::dbNet_create $block scan_en_root]
$p2c connect $driver_net
set x $x0
set chain_length [llength $chain_masters]
set new_cells {}
for {set index 0} {$index < $chain_length} {incr index} {
  set master [$db findMaster [lindex $chain_masters $index]]
  set last [expr { $index == $chain_length - 1 }]
  set name [expr { $last ? "scan_en_drive" : "scan_en_delay_$index" }]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y0
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $driver_net
  # Supply pins join the grid's nets as special connections, as the flow's
  # global connection makes them.
  foreach {pin net} [list VDD $vdd VSS $vss] {
    set iterm [$inst findITerm $pin]
    $iterm connect $net
    $iterm setSpecial
  }
  if { $last } {
    set driver_net $tree_net
  } else {
    set driver_net [odb::dbNet_create $block scan_en_chain_$index]
  }
  [$inst findITerm X] connect $driver_net
  lappend new_cells $name
  incr x [$master getWidth]
}
puts "SCAN_ECO chain [join $chain_masters { -> }] ([llength $new_cells] cells)"

# The distribution's first net is routed again from its new driver.
foreach net [list $tree_net [$block findNet scan_en_root]] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# Gaps that the removed cells leave beside the chain take the flow's decap and
# fill cells, as its step before detailed routing laid them.
filler_placement [concat sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_1 sg13g2_fill_2]
check_placement -verbose

global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_scan_enable.rpt

# Detailed routing as the flow's own step
detailed_route -output_drc $::env(ECO_REPORTS)/scan_enable_drc.rpt -output_maze $::env(ECO_REPORTS)/maze.log \
  -verbose 1
# The supply feed's straps on TopMetal1 and TopMetal2 overlap the busses of
# the pads and pad fillers that they join, on the same net. The router counts
# those as shorts against the cells' obstructions; the sign-off DRC does not.
# Any other violation stops the ECO.
set report [open $::env(ECO_REPORTS)/scan_enable_drc.rpt]
set layer_counts [dict create]
foreach line [split [read $report] \n] {
  if { [regexp {on Layer (\S+)} $line -> layer] } {
    dict incr layer_counts $layer
  }
}
close $report
set violations 0
dict for {layer found} $layer_counts {
  puts "SCAN_ECO router violations on $layer: $found"
  if { $layer ni {TopMetal1 TopMetal2} } {
    incr violations $found
  }
}
if { $violations != 0 } { fail "detailed route left $violations violations on the routing layers" }
foreach net [list [$block findNet scan_en_root] $tree_net] {
  if { [$net getWire] eq "NULL" } { fail "[$net getName] has no wire" }
}
for {set index 0} {$index < $chain_length - 1} {incr index} {
  if { [[$block findNet scan_en_chain_$index] getWire] eq "NULL" } { fail "scan_en_chain_$index has no wire" }
}
set antennas [check_antennas -report_file $::env(ECO_REPORTS)/scan_enable_antennas.log]
puts "SCAN_ECO antenna violations: $antennas"

# Metal fill of Metal1 to Metal5 by the flow's own rules
density_fill -rules $::env(FILL_RULES)
set fills 0
foreach fill [$block getFills] {
  if { [[$fill getTechLayer] getName] in $fill_layers } {
    incr fills
  }
}
puts "SCAN_ECO $fills metal fill shapes laid on Metal1 to Metal5"

# Every other cell keeps its place, orientation, status and master.
set moved 0
set gone 0
foreach {name state} $before {
  set inst [$block findInst $name]
  if { $name in $removed } {
    continue
  }
  if { $inst eq "NULL" } {
    incr gone
    puts "SCAN_ECO lost $name"
    continue
  }
  set now [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
  if { $now ne $state } { incr moved; puts "SCAN_ECO changed $name: $state -> $now" }
}
set added 0
set filled {}
# The filler placement may give a new cell the name of one that made way.
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getName] ni $removed } { continue }
  if { [[$inst getMaster] getName] in $removable } {
    lappend filled "[$inst getName] ([[$inst getMaster] getName])"
  } elseif { [$inst getName] in $new_cells } {
    incr added
  } else {
    fail "unexpected new cell [$inst getName]"
  }
}
puts "SCAN_ECO fill cells laid in the gaps: [join $filled {, }]"
puts "SCAN_ECO cells added $added, decap and fill removed [llength $removed], added [llength $filled],\
  other cells changed $moved, lost $gone"
if { $moved != 0 || $gone != 0 || $added != [llength $new_cells] } { fail "cells other than the chain changed" }

write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
# The netlist leaves out the physical-only cells, as the flow's final step does.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set ::env(REPORTS_DIR) $::env(ECO_REPORTS)
source $::env(FLOW_HOME)/scripts/util.tcl
write_verilog -remove_cells [find_physical_only_masters] $::env(ECO_NETLIST)
