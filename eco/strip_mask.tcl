# Strip masks: functional ECO on release 2.0's final database
#
# The patched RTL adds the strip mask registers (strip_mask_registers) behind
# the register file, a match of each view's issue fields (strip_mask_match),
# and in each vote lane a first-stage flop (first_masked) that drops the
# lane's vote. Synthesis of the two new modules gives their cells
# (MASK_REGISTERS_NETLIST, MASK_MATCH_NETLIST). They are joined to the
# release 2.0 netlist where the patched RTL joins them:
#   - each ack_read_data_q D becomes old D | the mask read value, and each
#     vote_valid D becomes old D & !first_masked. One gate goes on the input of
#     the flop's D driver that has the most setup slack, so the old cone stays
#     as it is (nand inputs take old & !value, nor, or and buffer inputs take
#     old | value).
#   - clocks, resets and scan enables come from existing nets of the same kind
#     near each new cell that still have room under the fanout limit of 8.
#   - the new flops join the scan chains next to their nearest chain flop,
#     with no chain above SCAN_CHAIN_MAX flops.
# No release 2.0 cell moves or changes; only the fill and decap cells under the
# new cells give way. The routed result goes to strip_mask_repair.tcl, which
# repairs it on sign-off's extraction and lays the fill again.
#
# Environment: START_ODB, ECO_ODB, ECO_DEF, ECO_REPORTS,
# MASK_REGISTERS_NETLIST, MASK_MATCH_NETLIST, LIB_FILES, SDC_FILE (the
# functional constraints, with CORE_PERIOD), PLATFORM_DIR, PROJECT_ROOT,
# SCAN_CHAIN_MAX, MIN_ROUTING_LAYER and MAX_ROUTING_LAYER.

read_db $::env(START_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/eco/strip_mask_procs.tcl
set fanout_limit 8
set removable {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_1 sg13g2_fill_2}
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

# Places and statuses of every cell before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [[$inst getMaster] getName]]
}

# Gate netlists of the new modules: instance name, master and pin to net
proc read_gate_netlist {path} {
  set file [open $path]
  set cells {}
  set current ""
  while { [gets $file line] >= 0 } {
    if { $current eq "" } {
      if { [regexp {^\s*(sg13g2_\w+)\s+(\S+)\s*\($} $line -> master name] } {
        set current [list [string trimleft $name \\] $master]
        set pins {}
      } elseif { [regexp {^\s*sg13g2_} $line] } {
        fail "unread line in $path: $line"
      }
    } elseif { [regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin net] } {
      lappend pins $pin [string trim $net]
    } elseif { [regexp {^\s*\);$} $line] } {
      lappend cells [concat $current [list $pins]]
      set current ""
    } else {
      fail "unread line in $path: $line"
    }
  }
  close $file
  if { $current ne "" || [llength $cells] == 0 } { fail "no complete cells in $path" }
  return $cells
}

# Release 2.0 nets that the new logic reads
set regs u_core.u_regs
set ports [dict create]
dict set ports command_valid [pin_net [find_inst "$regs.command_valid\$_DFF_PN0_"] Q]
dict set ports command_read [pin_net [find_inst "$regs.command_read\$_DFF_PN0_"] Q]
for {set bit 0} {$bit < 7} {incr bit} {
  dict set ports "command_addr\[$bit\]" [pin_net [find_inst "$regs.command_addr\[$bit\]\$_DFF_PN0_"] Q]
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set ports "command_data\[$bit\]" [pin_net [find_inst "$regs.command_data\[$bit\]\$_DFF_PN0_"] Q]
}
foreach view {x y} {
  for {set bit 0} {$bit < 11} {incr bit} {
    dict set ports "issue_${view}_strip\[$bit\]" \
      [pin_net [find_inst "u_core.g_lane_${view}\[0\].u_lane.first_strip\[$bit\]\$_DFF_PN0_"] D]
  }
  for {set bit 0} {$bit < 5} {incr bit} {
    dict set ports "issue_${view}_layer\[$bit\]" \
      [pin_net [find_inst "u_core.g_lane_${view}\[0\].u_lane.first_layer\[$bit\]\$_DFF_PN0_"] D]
  }
}

# New cells
set new_cells {}
set new_nets [dict create]
set anchors [dict create]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

proc new_net {name} {
  global new_nets
  set block [ord::get_db_block]
  set name [string map {[ \\[ ] \\]} $name]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    dict set new_nets $name $net
  }
  return $net
}

set is_new [dict create]
proc add_cell {master_name name connections} {
  global new_cells is_new vdd vss db
  set block [ord::get_db_block]
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } { fail "no cell $master_name" }
  if { [$block findInst $name] ne "NULL" } { fail "instance $name exists" }
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } { fail "$master_name has no pin $pin" }
    $iterm connect $net
  }
  foreach {pin net} [list VDD $vdd VSS $vss] {
    set iterm [$inst findITerm $pin]
    $iterm connect $net
    $iterm setSpecial
  }
  lappend new_cells $inst
  dict set is_new [$inst getName] 1
  return $inst
}

# Each module's cells under its instance's prefix. Module ports map to the
# nets above; other nets are new, named under the prefix. Flops become their
# scan twins; clock, reset and scan enable pins are joined after placement.
set late_pins {}
proc add_module {cells prefix port_map} {
  global scan_twins late_pins
  set added {}
  foreach cell $cells {
    lassign $cell name master pins
    set late {}
    if { [dict exists $scan_twins $master] } {
      set master [dict get $scan_twins $master]
    }
    set connections {}
    foreach {pin net_name} $pins {
      if { [dict exists $port_map $net_name] } {
        set target [dict get $port_map $net_name]
      } else {
        set target "net:$prefix.$net_name"
      }
      if { [string match "late:*" $target] } {
        lappend late $pin [string range $target 5 end]
        continue
      }
      if { [string match "net:*" $target] } {
        set target [new_net [string range $target 4 end]]
      }
      lappend connections $pin $target
    }
    set inst [add_cell $master $prefix.$name $connections]
    foreach {pin kind} $late {
      lappend late_pins [list $inst $pin $kind]
    }
    if { [string match "sg13g2_sdf*" $master] } {
      lappend late_pins [list $inst SCE scan_flop]
    }
    lappend added $inst
  }
  return $added
}

# Register block under the register file
set port_map [dict create clk late:regs_clock rst_n late:core_reset scan_en late:scan_gate]
dict for {name net} $ports {
  if { [string match command_* $name] } {
    dict set port_map $name $net
  }
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set port_map "mask_enable\[$bit\]" "net:u_core.strip_mask_enable\[$bit\]"
}
foreach entry {x0 x1 y0 y1} {
  for {set bit 0} {$bit < 16} {incr bit} {
    dict set port_map "mask_$entry\[$bit\]" "net:u_core.strip_mask_$entry\[$bit\]"
  }
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set port_map "read_value\[$bit\]" "net:$regs.strip_mask_read_value\[$bit\]"
}
set register_cells [add_module [read_gate_netlist $::env(MASK_REGISTERS_NETLIST)] $regs.u_strip_mask $port_map]

# Match of each view's issue fields
set match_cells [dict create]
set match_netlist [read_gate_netlist $::env(MASK_MATCH_NETLIST)]
foreach view {x y} first {x0 y0} second {x1 y1} enable_bits {{0 1} {2 3}} {
  set port_map [dict create issue_masked "net:u_core.issue_${view}_masked"]
  for {set bit 0} {$bit < 11} {incr bit} {
    dict set port_map "issue_strip\[$bit\]" [dict get $ports "issue_${view}_strip\[$bit\]"]
  }
  for {set bit 0} {$bit < 5} {incr bit} {
    dict set port_map "issue_layer\[$bit\]" [dict get $ports "issue_${view}_layer\[$bit\]"]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    dict set port_map "entry0\[$bit\]" "net:u_core.strip_mask_$first\[$bit\]"
    dict set port_map "entry1\[$bit\]" "net:u_core.strip_mask_$second\[$bit\]"
  }
  dict set port_map "enable\[0\]" "net:u_core.strip_mask_enable\[[lindex $enable_bits 0]\]"
  dict set port_map "enable\[1\]" "net:u_core.strip_mask_enable\[[lindex $enable_bits 1]\]"
  dict set match_cells $view [add_module $match_netlist u_core.u_mask_$view $port_map]
}

# Each clock gate of the register block drives its flops through buffers of
# at most eight loads.
set clock_buffers {}
foreach inst $register_cells {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } { continue }
  set gated [pin_net $inst GCLK]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } { lappend sinks $iterm }
  }
  if { [llength $sinks] <= $fanout_limit } { continue }
  set sinks [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $sinks]
  set group 0
  for {set first 0} {$first < [llength $sinks]} {incr first $fanout_limit} {
    set leaf [new_net "[$gated getName]_leaf_$group"]
    foreach iterm [lrange $sinks $first [expr { $first + $fanout_limit - 1 }]] {
      $iterm disconnect
      $iterm connect $leaf
    }
    set name [string map {.u_gate "" } [$inst getName]]
    lappend clock_buffers [add_cell sg13g2_buf_4 "${name}_clkbuf_$group" [list A $gated X $leaf]]
    incr group
  }
}
puts "MASK_ECO register block [llength $register_cells] cells, clock buffers [llength $clock_buffers]"

# First-stage flop of each lane, on the lane's own first-stage clock. It takes
# the match with a hit's first slope group (issue group 0) and keeps it for
# the other three.
set lane_flops {}
foreach view {x y} {
  set lane0 "u_core.g_lane_${view}\[0\].u_lane"
  set first [new_net "u_core.mask_eco_issue_${view}_first"]
  add_cell sg13g2_nor2_1 "u_core.mask_eco_issue_${view}_first_gate" [list \
    A [pin_net [find_inst "$lane0.first_slope\[3\]\$_DFF_PN0_"] D] \
    B [pin_net [find_inst "$lane0.first_slope\[2\]\$_DFF_PN0_"] D] Y $first]
  for {set lane 0} {$lane < 4} {incr lane} {
    set prefix "u_core.g_lane_${view}\[$lane\].u_lane"
    set q [new_net "$prefix.first_masked"]
    set d [new_net "$prefix.first_masked_next"]
    add_cell sg13g2_mux2_1 "$prefix.first_masked_hold" [list A0 $q A1 [new_net u_core.issue_${view}_masked] S $first X $d]
    set inst [add_cell sg13g2_sdfrbpq_1 "$prefix.first_masked\$_DFFE_PN0P_" [list D $d Q $q]]
    lappend late_pins [list $inst CLK "lane_clock:$view:$lane"] [list $inst RESET_B core_reset] \
      [list $inst SCE scan_flop]
    lappend lane_flops $inst
  }
}

# Joins. Inputs of the D driver are ranked by their setup slack at the slow
# corner with the kit's placement estimates, which rank them as well as
# sign-off's values would.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set join_ops {
  or {sg13g2_nand2 {A B} sg13g2_nand3 {A B C} sg13g2_nand4 {A B C D} sg13g2_nand2b {B}}
  or_direct {sg13g2_or2 {A B} sg13g2_or3 {A B C} sg13g2_or4 {A B C D} sg13g2_buf {A} sg13g2_nand2b {A_N}}
  mask {sg13g2_nor2 {A B} sg13g2_nor3 {A B C} sg13g2_nor4 {A B C D}}
}
set join_cells {}
proc join_at {flop_name value_net goal tag} {
  global join_ops join_cells anchors
  set flop [find_inst $flop_name]
  set driver [driver_of [pin_net $flop D]]
  if { $driver eq "NULL" } { fail "$flop_name/D has no driver" }
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  regsub {_[0-9]+$} $master {} function
  # A buffer that drives only this flop passes the value, so the join goes on
  # its driver, off the buffer's own path.
  while { $function eq "sg13g2_buf" && [load_count [pin_net $gate X]] == 1 } {
    set driver [driver_of [pin_net $gate A]]
    if { $driver eq "NULL" || [load_count [pin_net $gate A]] != 1 } { break }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    regsub {_[0-9]+$} $master {} function
  }
  # the input ops that give old | value (goal or) or old & !value (goal mask)
  set choices {}
  if { $goal eq "or" } {
    foreach kind {or or_direct} {
      set table [dict get $join_ops $kind]
      if { [dict exists $table $function] } {
        foreach pin [dict get $table $function] { lappend choices [list $pin [expr { $kind eq "or" ? "and_not" : "or" }]] }
      }
    }
  } else {
    set table [dict get $join_ops mask]
    if { [dict exists $table $function] } {
      foreach pin [dict get $table $function] { lappend choices [list $pin or] }
    }
  }
  if { [llength $choices] == 0 } { fail "no join for $flop_name through $master" }
  set best ""
  foreach choice $choices {
    set pin [lindex $choice 0]
    set slack [get_property [get_pins "[$gate getName]/$pin"] slack_max]
    if { $best eq "" || $slack > [lindex $best 2] } { set best [list $pin [lindex $choice 1] $slack] }
  }
  lassign $best pin op slack
  set iterm [$gate findITerm $pin]
  set old [$iterm getNet]
  set joined [new_net "${tag}_join"]
  $iterm disconnect
  $iterm connect $joined
  if { $op eq "or" } {
    set inst [add_cell sg13g2_or2_1 ${tag}_join_gate [list A $old B $value_net X $joined]]
  } else {
    set inst [add_cell sg13g2_nor2b_1 ${tag}_join_gate [list A $value_net B_N $old Y $joined]]
  }
  dict set anchors [$inst getName] [center $gate]
  lappend join_cells $inst
  puts "MASK_ECO join $flop_name: [$gate getName] ($master) pin $pin, [expr { $op eq "or" ? "old | value" : "old & !value" }],\
    slack before [format %.3f $slack] ns"
}

for {set bit 0} {$bit < 16} {incr bit} {
  join_at "$regs.ack_read_data_q\[$bit\]\$_DFF_PN0_" [new_net "$regs.strip_mask_read_value\[$bit\]"] or \
    "$regs.ack_read_data_q_$bit"
}
foreach view {x y} {
  for {set lane 0} {$lane < 4} {incr lane} {
    join_at "u_core.g_lane_${view}\[$lane\].u_lane.vote_valid\$_DFF_PN0_" \
      [new_net "u_core.g_lane_${view}\[$lane\].u_lane.first_masked"] mask "u_core.g_lane_${view}_${lane}_vote_valid"
  }
}

# Every new net has one driver.
dict for {name net} $new_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { incr drivers }
  }
  if { $drivers != 1 } { fail "new net $name has $drivers drivers" }
}
puts "MASK_ECO [llength $new_cells] cells before clock, reset and scan joins"

# The command registers start the register file's read paths, the tightest
# of the chip after the lanes' in_range, so their new loads hang behind a
# buffer of their own and leave the old paths' load as it was.
set relief_buffers {}
dict for {name net} $ports {
  if { ![string match command_* $name] } { continue }
  set moved_loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0 } { lappend moved_loads $iterm }
  }
  set tag [string map {[ _ ] {}} $name]
  set group 0
  for {set first 0} {$first < [llength $moved_loads]} {incr first $fanout_limit} {
    set buffered [new_net "u_core.mask_eco_${tag}_$group"]
    foreach iterm [lrange $moved_loads $first [expr { $first + $fanout_limit - 1 }]] {
      $iterm disconnect
      $iterm connect $buffered
    }
    lappend relief_buffers [add_cell sg13g2_buf_2 "u_core.mask_eco_${tag}_buffer_$group" [list A $net X $buffered]]
    incr group
  }
}
dict for {name net} $ports {
  if { [load_count $net] > $fanout_limit } { fail "$name drives [load_count $net] loads" }
}
puts "MASK_ECO [llength $relief_buffers] buffers between the command registers and the new logic"

# Initial places: each new cell goes to the mean of the cells that it
# connects to, the existing ones fixed, over a few rounds. The mask values
# change only between runs, so their nets don't pull: the register block
# stays by the register file and each match by its view's lanes.
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set position [dict create]
set regs_anchor [center [find_inst "$regs.command_valid\$_DFF_PN0_"]]
foreach inst $new_cells {
  dict set position [$inst getName] $regs_anchor
}
foreach view {x y} {
  set anchor [center [find_inst "u_core.g_lane_${view}\[0\].u_lane.first_strip\[5\]\$_DFF_PN0_"]]
  foreach inst [dict get $match_cells $view] {
    dict set position [$inst getName] $anchor
  }
}
foreach inst $lane_flops {
  regexp {g_lane_(.)\\?\[(\d)\\?\]} [$inst getName] -> view lane
  dict set position [$inst getName] [center [find_inst "u_core.g_lane_${view}\[$lane\].u_lane.first_valid\$_DFF_PN0_"]]
}
dict for {name point} $anchors {
  dict set position $name $point
}
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$iterm isSpecial] } { continue }
      if { [load_count $net] > 12 || [string match "u_core.strip_mask_*" [$net getName]] } { continue }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if { $peer eq $inst } { continue }
        if { [dict exists $is_new [$peer getName]] } {
          lassign [dict get $position [$peer getName]] x y
        } else {
          lassign [center $peer] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if { $count == 0 } {
      dict set next [$inst getName] [dict get $position [$inst getName]]
    } else {
      dict set next [$inst getName] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
  set position $next
}

# Legal places
set removed {}
set fill_names 0
set fillers [lift_fillers]
hold_release lock
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}
detailed_placement
set worst_move 0
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  lassign [center $inst] cx cy
  set move [expr { abs($cx - $x) + abs($cy - $y) }]
  if { $move > $worst_move } { set worst_move $move }
}
puts "MASK_ECO legal placement: largest move from the initial place [ord::dbu_to_microns $worst_move] um"

# Spare nets of a kind, by the distance from their driver, with room under
# the fanout limit. A net takes at most two new loads, so that its delay, and
# a clock leaf's latency, moves little.
set added_loads [dict create]
proc nearest_spare {candidates inst} {
  global fanout_limit added_loads
  lassign [center $inst] x y
  set best ""
  foreach net $candidates {
    set name [$net getName]
    if { [load_count $net] >= $fanout_limit } { continue }
    if { [dict exists $added_loads $name] && [dict get $added_loads $name] >= 2 } { continue }
    set driver [driver_of $net]
    if { $driver eq "NULL" } { continue }
    lassign [center [$driver getInst]] nx ny
    set distance [expr { abs($nx - $x) + abs($ny - $y) }]
    if { $best eq "" || $distance < [lindex $best 1] } { set best [list $net $distance] }
  }
  if { $best eq "" } { fail "no net with room for [$inst getName]" }
  dict incr added_loads [[lindex $best 0] getName]
  return [lindex $best 0]
}

# Candidate nets. The register block's gates take their clock from the leaves
# of the height tables' gates, and its ungated enable bits from the leaves of
# the register file's ungated configuration registers, so that each new sink
# sits at the level of its like. The gates' leaves must have a strong driver,
# whose latency a new load moves little; there are too few such leaves among
# the configuration registers' for the enable bits.
set regs_clocks {}
set core_resets {}
set scan_flop_nets {}
set scan_gate_nets {}
set lane_clocks [dict create]
set tight_clocks {}
set regs_flop_clocks {}
proc add_candidate {list_name net} {
  upvar $list_name candidates
  if { [lsearch -exact $candidates $net] < 0 } { lappend candidates $net }
}
foreach inst [$block getInsts] {
  if { [dict exists $is_new [$inst getName]] } { continue }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { $master in $scan_masters } {
    add_candidate scan_flop_nets [pin_net $inst SCE]
    if { [string match "$regs.*" $name] || [string match "u_core.g_lane_*" $name] } {
      add_candidate core_resets [pin_net $inst RESET_B]
    }
    if { [regexp "^$regs\\.(threshold_|min_overlap_q|bist_start_q|request_seen)" $name] } {
      add_candidate regs_flop_clocks [pin_net $inst CLK]
    }
    if { [regexp {^u_core\.g_lane_(.)\\?\[(\d)\\?\]\.u_lane\.first_} $name -> view lane] } {
      set clocks [expr { [dict exists $lane_clocks "$view:$lane"] ? [dict get $lane_clocks "$view:$lane"] : {} }]
      add_candidate clocks [pin_net $inst CLK]
      dict set lane_clocks "$view:$lane" $clocks
    }
  } elseif { $master eq "sg13g2_slgcp_1" } {
    add_candidate scan_gate_nets [pin_net $inst SCE]
    if { [string match "$regs.g_height*" $name] } {
      add_candidate regs_clocks [pin_net $inst CLK]
    } elseif { [string match "$regs.*" $name] } {
      lappend tight_clocks [pin_net $inst CLK]
    }
  }
}

foreach net $tight_clocks {
  set regs_clocks [lsearch -all -inline -not -exact $regs_clocks $net]
}
proc strong_leaves {nets} {
  set strong {}
  foreach net $nets {
    set driver [driver_of $net]
    if { $driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_(8|16)$} [[[$driver getInst] getMaster] getName]] } {
      lappend strong $net
    }
  }
  if { [llength $strong] == 0 } { fail "no clock leaf with a strong driver among [llength $nets]" }
  return $strong
}
set regs_clocks [strong_leaves $regs_clocks]

# Resets of the new flops come through buffers of their own, each one new
# load on a core reset net, because the reset's recovery paths into the
# register file keep little margin.
set reset_buffers {}
proc reset_for {inst} {
  global reset_buffers core_resets fanout_limit
  lassign [center $inst] x y
  foreach buffer $reset_buffers {
    lassign [center $buffer] bx by
    set net [pin_net $buffer X]
    if { [load_count $net] < $fanout_limit && abs($bx - $x) + abs($by - $y) < 60000 } { return $net }
  }
  set source [nearest_spare $core_resets $inst]
  set index [llength $reset_buffers]
  set net [new_net "u_core.mask_eco_reset_$index"]
  set buffer [add_cell sg13g2_buf_2 "u_core.mask_eco_reset_buffer_$index" [list A $source X $net]]
  set master [$buffer getMaster]
  $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  lappend reset_buffers $buffer
  return $net
}

foreach late $late_pins {
  lassign $late inst pin kind
  switch -glob -- $kind {
    regs_clock {
      if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
        set net [nearest_spare $regs_clocks $inst]
      } else {
        set net [nearest_spare $regs_flop_clocks $inst]
      }
    }
    core_reset { set net [reset_for $inst] }
    scan_gate { set net [nearest_spare $scan_gate_nets $inst] }
    scan_flop { set net [nearest_spare $scan_flop_nets $inst] }
    lane_clock:* { set net [nearest_spare [dict get $lane_clocks [string range $kind 11 end]] $inst] }
    default { fail "unknown join $kind" }
  }
  [$inst findITerm $pin] connect $net
  puts "MASK_ECO [$inst getName]/$pin on [$net getName] ([load_count $net] loads)"
}

# Scan chains. Each chain flop's source is found by walking back from its
# scan input through buffers and delay cells to a flop or a chain's input gate.
set source_of [dict create]
proc scan_source {inst} {
  global scan_masters
  set net [pin_net $inst SCD]
  set inversions 0
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } { fail "no driver on [$net getName], scan input of [$inst getName]" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { $master in $scan_masters || [string match "scan_in_gate_*" [$cell getName]] } {
      if { $inversions % 2 != 0 } { fail "scan path of [$inst getName] inverts" }
      return $cell
    }
    if { [regexp {^sg13g2_inv_} $master] } {
      incr inversions
    } elseif { ![regexp {^sg13g2_(buf|dlygate)} $master] } {
      fail "scan path of [$inst getName] through $master"
    }
    set net [pin_net $cell A]
  }
}
set chain_of [dict create]
proc chain_index {inst} {
  global chain_of
  set trail {}
  set cell $inst
  while { ![dict exists $chain_of [$cell getName]] } {
    if { [regexp {^scan_in_gate_(\d+)$} [$cell getName] -> chain] } {
      dict set chain_of [$cell getName] $chain
      break
    }
    lappend trail $cell
    set cell [scan_source $cell]
  }
  set chain [dict get $chain_of [$cell getName]]
  foreach step $trail {
    dict set chain_of [$step getName] $chain
  }
  return $chain
}
set chain_flops [dict create]
set chain_length [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $is_new [$inst getName]] || [[$inst getMaster] getName] ni $scan_masters } { continue }
  set chain [chain_index $inst]
  dict incr chain_length $chain
  dict lappend chain_flops $chain $inst
}
puts "MASK_ECO chains before: [lsort -integer -stride 2 -index 0 $chain_length]"

# Each new flop joins the chain of its nearest chain flop that has room.
set new_flops {}
foreach inst $new_cells {
  if { [[$inst getMaster] getName] in $scan_masters } { lappend new_flops $inst }
}
set joining [dict create]
foreach inst $new_flops {
  lassign [center $inst] x y
  set ranked {}
  dict for {chain flops} $chain_flops {
    foreach flop $flops {
      lassign [center $flop] fx fy
      lappend ranked [list [expr { abs($fx - $x) + abs($fy - $y) }] $chain]
    }
  }
  set placed 0
  foreach entry [lsort -integer -index 0 $ranked] {
    set chain [lindex $entry 1]
    if { [dict get $chain_length $chain] < $::env(SCAN_CHAIN_MAX) } {
      dict incr chain_length $chain
      dict lappend joining $chain $inst
      set placed 1
      break
    }
  }
  if { !$placed } { fail "no chain has room for [$inst getName]" }
}

# In each chain the new flops go, nearest first, ahead of the chain flop
# nearest to their centre.
dict for {chain flops} $joining {
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set cx [expr { $sum_x / [llength $flops] }]
  set cy [expr { $sum_y / [llength $flops] }]
  set target ""
  foreach flop [dict get $chain_flops $chain] {
    lassign [center $flop] fx fy
    set distance [expr { abs($fx - $cx) + abs($fy - $cy) }]
    if { $target eq "" || $distance < [lindex $target 1] } { set target [list $flop $distance] }
  }
  set target [lindex $target 0]
  set order {}
  set left $flops
  lassign [center $target] px py
  while { [llength $left] > 0 } {
    set best ""
    foreach inst $left {
      lassign [center $inst] x y
      set distance [expr { abs($x - $px) + abs($y - $py) }]
      if { $best eq "" || $distance < [lindex $best 1] } { set best [list $inst $distance] }
    }
    set inst [lindex $best 0]
    set order [linsert $order 0 $inst]
    set left [lsearch -all -inline -not -exact $left $inst]
    lassign [center $inst] px py
  }
  set scan_in [[$target findITerm SCD] getNet]
  [$target findITerm SCD] disconnect
  foreach inst $order {
    [$inst findITerm SCD] connect $scan_in
    set scan_in [pin_net $inst Q]
  }
  [$target findITerm SCD] connect $scan_in
  puts "MASK_ECO chain $chain: [llength $order] new flops ahead of [$target getName]"
}
puts "MASK_ECO chains after: [lsort -integer -stride 2 -index 0 $chain_length]"

# The new nets are buffered for slew, capacitance and fanout, the mask values'
# long ones above all, and repaired for setup and hold with the placement's
# estimates. Release 2.0's nets and cells are held as they are.
hold_release nets
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 0.1 -setup_margin 0.1
detailed_placement
puts "MASK_ECO repair of the new nets added [free_release] cells"
restore_fillers $fillers

# Metal fill of Metal1 to Metal5 is laid again after routing; TopMetal1 and
# TopMetal2 keep theirs.
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach fill [$block getFills] {
  if { [[$fill getTechLayer] getName] in $fill_layers } {
    odb::dbFill_destroy $fill
  }
}

route_changes [nets_of [concat $new_cells $join_cells]] placed
check_release_cells
save_release_cells $::env(ECO_REPORTS)/release_cells.txt
write_results
