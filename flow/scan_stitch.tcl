# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set scan_in_delay_cells 4

proc pad_of_port { block port_name } {
  set port [$block findBTerm $port_name]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    utl::error FLW 401 "Port $port_name is missing."
  }
  foreach iterm [[$port getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 402 "Port $port_name has no pad."
}

proc net_on_pin { block inst pin_name new_name } {
  set iterm [$inst findITerm $pin_name]
  if { [$iterm getNet] == "NULL" } {
    $iterm connect [odb::dbNet_create $block $new_name]
  }
  return [$iterm getNet]
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Scan flops still open on their scan input
set flops {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0 } {
    continue
  }
  if { [[$inst findITerm SCD] getNet] != "NULL" } {
    continue
  }
  lassign [center_of $inst] x y
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 403 "Only $flop_count scan flops found."
}

# Equal horizontal bands from south to north, one chain each
set test_mode_net [net_on_pin $block [pad_of_port $block test_mode] p2c test_mode_core]
set flops [lsort -integer -index 2 $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr { $chain * $flop_count / $chain_count }]
  set last [expr { ($chain + 1) * $flop_count / $chain_count - 1 }]
  set band [lsort -integer -index 1 [lrange $flops $first $last]]

  # Run from the end of the band nearer the scan input pad
  set in_pad [pad_of_port $block "hit_data\[$chain\]"]
  set in_x [lindex [center_of $in_pad] 0]
  if { abs($in_x - [lindex $band end 1]) < abs($in_x - [lindex $band 0 1]) } {
    set band [lreverse $band]
  }

  # The seed clock divider's register and the hit_busy flop are clocked on
  # branches of their own, early, and their outputs carry a clock and a
  # critical output, which repair rebuffers. Nothing may follow them in a
  # chain, so each goes last and drives only the scan output.
  set last_flops {}
  foreach entry $band {
    if { [string match *u_divider.divided* [[lindex $entry 0] getName]] ||
         [string match *u_receiver.busy_q* [[lindex $entry 0] getName]] } {
      lappend last_flops $entry
    }
  }
  if { [llength $last_flops] > 1 } {
    utl::error FLW 406 "Chain $chain holds both the divider and the hit_busy flop."
  }
  foreach entry $last_flops {
    set band [concat [lsearch -all -inline -not -exact $band $entry] [list $entry]]
  }

  # A chain must not end on the first stage of a synchronizer, so a plain flop is moved to its end.
  for {set index [expr { [llength $band] - 1 }]} {$index >= 0} {incr index -1} {
    if { ![string match -nocase *sync* [[lindex $band $index 0] getName]] } {
      break
    }
  }
  if { $index < 0 } {
    utl::error FLW 404 "Chain $chain holds only synchronizer flops."
  }
  set band [concat [lreplace $band $index $index] [list [lindex $band $index]]]

  # Scan input: the pad's data passes an AND with test_mode, so that in the
  # functional modes the path to the first scan input is constant and no repair
  # there sees it, then delay cells. The tester may change a scan input right
  # at the clock edge at the pad (minimum input delay 0), while the tree
  # reaches the flops about 2.6 ns later at the slow corner and 1.2 ns at the
  # fast one; four cells of about 0.66 ns (slow) and 0.29 ns (fast) each cover
  # that, and the hold repair under the shift constraints adds what is left.
  set pad_net [net_on_pin $block $in_pad p2c "scan_in_$chain"]
  lassign [center_of [lindex $band 0 0]] head_x head_y
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_in_gate_$chain"]
  [$gate findITerm A] connect $pad_net
  [$gate findITerm B] connect $test_mode_net
  set previous_net [odb::dbNet_create $block "scan_in_gated_$chain"]
  [$gate findITerm X] connect $previous_net
  $gate setLocation $head_x $head_y
  $gate setPlacementStatus PLACED
  for {set stage 0} {$stage < $scan_in_delay_cells} {incr stage} {
    set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] "scan_in_delay_${chain}_$stage"]
    [$delay findITerm A] connect $previous_net
    set previous_net [odb::dbNet_create $block "scan_in_delayed_${chain}_$stage"]
    [$delay findITerm X] connect $previous_net
    $delay setLocation $head_x $head_y
    $delay setPlacementStatus PLACED
  }

  # Stitch
  foreach entry $band {
    set flop [lindex $entry 0]
    [$flop findITerm SCD] connect $previous_net
    set previous_net [net_on_pin $block $flop Q "scan_q_[$flop getId]"]
  }

  # Test-mode mux ahead of the scan output pad, placed just inside the core next to the pad
  set out_pad [pad_of_port $block "seed_data\[$chain\]"]
  set c2p [$out_pad findITerm c2p]
  set functional_net [$c2p getNet]
  set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] "scan_out_mux_$chain"]
  set mux_net [odb::dbNet_create $block "scan_out_$chain"]
  $c2p disconnect
  $c2p connect $mux_net
  [$mux findITerm X] connect $mux_net
  [$mux findITerm A0] connect $functional_net
  [$mux findITerm A1] connect $previous_net
  [$mux findITerm S] connect $test_mode_net

  set core [$block getCoreArea]
  set inset [ord::microns_to_dbu 20]
  lassign [center_of $out_pad] pad_x pad_y
  set mux_x [expr { min(max($pad_x, [$core xMin] + $inset), [$core xMax] - $inset) }]
  set mux_y [expr { min(max($pad_y, [$core yMin] + $inset), [$core yMax] - $inset) }]
  $mux setLocation $mux_x $mux_y
  $mux setPlacementStatus PLACED

  utl::info FLW 405 "Chain $chain: [llength $band] flops, hit_data\[$chain\] to seed_data\[$chain\]."
}

# Link clock mux beside the receiver
# The placer puts the mux at the middle of every link register, the FIFO write
# sides and the link reset included, which can be 850 um north of the receiver.
# The hit_busy output and the link's port skew are timed from hit_clk through
# the mux to the receiver's port registers, so the mux goes to their middle.
set link_mux [$block findInst u_core.u_link_clock_mux.u_mux]
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if { [string match "u_core.u_receiver.*" [$inst getName]] && [lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0 } {
    lassign [center_of $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
if { $link_mux == "NULL" || $count == 0 } {
  utl::error FLW 406 "Link clock mux or receiver registers not found."
}
$link_mux setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
$link_mux setPlacementStatus PLACED
utl::info FLW 407 "Link clock mux placed at the middle of $count receiver registers."

# Clock gates beside their groups
# The placer pulls a gate towards its enable logic, which is shared by up to
# nine gates in a peak finder, and left some 300 to 400 um from their groups.
# The tree below a gate is gated with it, so each gate goes to the middle of
# the registers that it clocks.
set gate_count 0
foreach inst [$block getInsts] {
  if { ![string match "sg13g2_slgcp*" [[$inst getMaster] getName]] } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm getInst] == $inst } {
      continue
    }
    lassign [center_of [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 408 "Clock gate [$inst getName] clocks nothing."
  }
  $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
  $inst setPlacementStatus PLACED
  incr gate_count
}
utl::info FLW 409 "$gate_count clock gates placed at the middle of their registers."

# The new muxes take their supplies from the global connections of the floorplan
global_connect
