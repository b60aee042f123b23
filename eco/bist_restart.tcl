# BIST restart: functional ECO on release 2.1's final database
#
# The patched sequencer takes a start whenever BIST is not active and clears
# done and pass as the run begins. In the netlist the start term is one
# nand3b, !(start & !active & !done), which feeds every register that a start
# loads. Its done input is tied low, and the hold terms of done_q and pass_q
# get an and2 with that nand's output, so a taken start clears both. Three new
# cells; no release 2.1 cell moves or changes, and the fill and decap cells
# under the new cells give way. The routed result goes to the repair stage of
# the strip-mask ECO, which repairs it on sign-off's extraction and lays the
# fill again.
#
# Environment: START_ODB, ECO_ODB, ECO_DEF, ECO_REPORTS, LIB_FILES, SDC_FILE,
# PLATFORM_DIR, PROJECT_ROOT, MIN_ROUTING_LAYER and MAX_ROUTING_LAYER.

read_db $::env(START_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/eco/strip_mask_procs.tcl
set removable {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_1 sg13g2_fill_2}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [[$inst getMaster] getName]]
}
set removed {}
set fill_names [llength [lsearch -all [dict keys $before] mask_eco_fill_*]]

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# Sequencer nets and the gates that the patch changes
set mbist u_core.u_mbist
set done [pin_net [find_inst "$mbist.done_q\$_DFFE_PN0P_"] Q]
set pass [pin_net [find_inst "$mbist.pass_q\$_DFFE_PN0P_"] Q]

set clear_inv [[driver_of [pin_net [find_inst "$mbist.clear_q\$_DFF_PN0_"] D]] getInst]
if { [[$clear_inv getMaster] getName] ne "sg13g2_inv_1" } { fail "clear_q/D is not driven by an inverter" }
set start_term [pin_net $clear_inv A]
set start_gate [[driver_of $start_term] getInst]
if { [[$start_gate getMaster] getName] ne "sg13g2_nand3b_1" || [pin_net $start_gate A_N] ne $done } {
  fail "the start term is not a nand3b with done_q on A_N"
}

set done_hold ""
foreach iterm [[pin_net [find_inst "$mbist.done_q\$_DFFE_PN0P_"] D] getITerms] {
  if { [$iterm isOutputSignal] } { set done_hold [$iterm getInst] }
}
if { [[$done_hold getMaster] getName] ne "sg13g2_or2_1" || [pin_net $done_hold A] ne $done } {
  fail "done_q/D is not an or2 with done_q on A"
}

set pass_next [[driver_of [pin_net [find_inst "$mbist.pass_q\$_DFFE_PN0P_"] D]] getInst]
if { [[$pass_next getMaster] getName] ne "sg13g2_o21ai_1" } { fail "pass_q/D is not an o21ai" }
set pass_inv [[driver_of [pin_net $pass_next A1]] getInst]
if { [[$pass_inv getMaster] getName] ne "sg13g2_inv_1" || [pin_net $pass_inv A] ne $pass || \
  [load_count [pin_net $pass_inv Y]] != 1 } {
  fail "pass_q's hold input is not an inverter of pass_q alone"
}
puts "BIST_ECO start term [$start_term getName] ([$start_gate getName]), done hold [$done_hold getName],\
  pass hold [$pass_inv getName]"

source $::env(PROJECT_ROOT)/flow/fastroute.tcl
global_route -start_incremental

# New cells
set new_cells {}
set new_nets [dict create]
set is_new [dict create]
set anchors [dict create]
proc add_cell {master_name name connections anchor} {
  global new_cells is_new anchors vdd vss db
  set block [ord::get_db_block]
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } { fail "no cell $master_name" }
  if { [$block findInst $name] ne "NULL" } { fail "instance $name exists" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  foreach {pin net} [list VDD $vdd VSS $vss] {
    set iterm [$inst findITerm $pin]
    $iterm connect $net
    $iterm setSpecial
  }
  lappend new_cells $inst
  dict set is_new $name 1
  dict set anchors $name [center $anchor]
  return $inst
}
proc new_net {name} {
  global new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set new_nets $name $net
  return $net
}

set low [new_net "$mbist.bist_eco_low"]
[$start_gate findITerm A_N] disconnect
add_cell sg13g2_tielo "$mbist.bist_eco_tie" [list L_LO $low] $start_gate
[$start_gate findITerm A_N] connect $low

set done_kept [new_net "$mbist.bist_eco_done_kept"]
[$done_hold findITerm A] disconnect
[$done_hold findITerm A] connect $done_kept
add_cell sg13g2_and2_1 "$mbist.bist_eco_done_gate" [list A $done B $start_term X $done_kept] $done_hold

set pass_kept [new_net "$mbist.bist_eco_pass_kept"]
[$pass_inv findITerm A] disconnect
[$pass_inv findITerm A] connect $pass_kept
add_cell sg13g2_and2_1 "$mbist.bist_eco_pass_gate" [list A $pass B $start_term X $pass_kept] $pass_inv

dict for {name net} $new_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { incr drivers }
  }
  if { $drivers != 1 || [load_count $net] != 1 } { fail "new net $name has $drivers drivers, [load_count $net] loads" }
}
puts "BIST_ECO start term loads [load_count $start_term], done_q loads [load_count $done], pass_q loads [load_count $pass]"

# Places beside the gate that each new cell drives
set fillers [lift_fillers]
hold_release lock
foreach inst $new_cells {
  lassign [dict get $anchors [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $new_cells {
  lassign [dict get $anchors [$inst getName]] x y
  lassign [center $inst] cx cy
  puts "BIST_ECO [$inst getName] at [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] um,\
    [ord::dbu_to_microns [expr { abs($cx - $x) + abs($cy - $y) }]] um from its gate"
}
free_release
restore_fillers $fillers

# Metal fill of Metal1 to Metal5 is laid again by the repair stage.
foreach fill [$block getFills] {
  if { [[$fill getTechLayer] getName] in {Metal1 Metal2 Metal3 Metal4 Metal5} } {
    odb::dbFill_destroy $fill
  }
}

# The new cells' nets are every net whose pins changed.
route_changes [nets_of $new_cells] placed
check_release_cells
save_release_cells $::env(ECO_REPORTS)/release_cells.txt
write_results
