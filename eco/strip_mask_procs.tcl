# Procedures of the strip-mask ECO's stages

proc fail {message} {
  puts "MASK_ECO ERROR $message"
  exit 1
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } { fail "no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } { fail "[$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { incr count }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return "NULL"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}


# Fill and decap cells leave while cells are placed, and come back where no
# new cell lies. New fill takes the gaps, under names of its own.
proc lift_fillers {} {
  global removable
  set block [ord::get_db_block]
  set fillers {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $removable } {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  return $fillers
}

proc restore_fillers {fillers} {
  global new_cells removed removable before fill_names vdd vss db
  set block [ord::get_db_block]
  set restored 0
  set gave_way 0
  foreach filler $fillers {
    lassign $filler name master_name location orient status
    set master [$db findMaster $master_name]
    lassign $location x y
    set x1 [expr { $x + [$master getWidth] }]
    set y1 [expr { $y + [$master getHeight] }]
    set blocked 0
    foreach inst $new_cells {
      set box [$inst getBBox]
      if { [$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y } {
        set blocked 1
        break
      }
    }
    if { $blocked } {
      if { [dict exists $before $name] } { lappend removed $name }
      incr gave_way
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    foreach {pin net} [list VDD $vdd VSS $vss] {
      set iterm [$inst findITerm $pin]
      if { $iterm ne "NULL" } {
        $iterm connect $net
        $iterm setSpecial
      }
    }
    incr restored
  }
  filler_placement $removable
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] getName] ni $removable || ![dict exists $before $name] } { continue }
    if { [$inst getLocation] ne [lindex [dict get $before $name] 0] } {
      $inst rename "mask_eco_fill_$fill_names"
      incr fill_names
    }
  }
  check_placement -verbose
  puts "MASK_ECO fill and decap cells: [llength $fillers] lifted, $restored back, $gave_way gave way"
}

# Release 2.0's cells are locked while new cells are placed, and held as
# they are while the new cells are repaired (lock, cells, or cells and nets).
proc hold_release {what} {
  global is_new new_nets
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [dict exists $is_new [$inst getName]] } { continue }
    if { $what ne "lock" } { $inst setDoNotTouch 1 }
    if { [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus LOCKED }
  }
  if { $what eq "nets" } {
    foreach net [$block getNets] {
      if { ![dict exists $new_nets [$net getName]] } { $net setDoNotTouch 1 }
    }
  }
}

proc free_release {} {
  global is_new new_cells before removable
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  set count [llength $new_cells]
  set new_cells {}
  set is_new [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    $inst setDoNotTouch 0
    if { [dict exists $before $name] } {
      if { [$inst getPlacementStatus] eq "LOCKED" } { $inst setPlacementStatus [lindex [dict get $before $name] 2] }
    } elseif { [[$inst getMaster] getName] ni $removable } {
      lappend new_cells $inst
      dict set is_new $name 1
    }
  }
  return [expr { [llength $new_cells] - $count }]
}


# Routing of the nets that changed. The supply feed's straps on TopMetal1
# and TopMetal2 overlap the busses of the pads and pad fillers that they join,
# on the same net. The router counts those as shorts against the cells'
# obstructions; the sign-off DRC does not. Any other violation stops the ECO.
proc route_changes {nets round} {
  global removable
  dict for {name net} $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_$round.rpt
  puts "MASK_ECO $round: [dict size $nets] nets routed again"
  detailed_route -output_drc $::env(ECO_REPORTS)/drc_$round.rpt -output_maze $::env(ECO_REPORTS)/maze_$round.log -verbose 1
  set report [open $::env(ECO_REPORTS)/drc_$round.rpt]
  set layer_counts [dict create]
  foreach line [split [read $report] \n] {
    if { [regexp {on Layer (\S+)} $line -> layer] } {
      dict incr layer_counts $layer
    }
  }
  close $report
  set violations 0
  dict for {layer found} $layer_counts {
    puts "MASK_ECO $round: router violations on $layer: $found"
    if { $layer ni {TopMetal1 TopMetal2} } {
      incr violations $found
    }
  }
  if { $violations != 0 } { fail "detailed route left $violations violations on the routing layers" }
  set antennas [check_antennas -report_file $::env(ECO_REPORTS)/antennas_$round.log]
  puts "MASK_ECO $round: antenna violations: $antennas"
}

proc nets_of {cells} {
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$iterm isSpecial] } { dict set nets [$net getName] $net }
    }
  }
  return $nets
}

# Release 2.0's cells as the ECO found them, kept for the later stages
proc save_release_cells {path} {
  global before removed
  set stream [open $path w]
  dict for {name state} $before {
    puts $stream [list $name $state]
  }
  puts $stream [list removed $removed]
  close $stream
}

proc load_release_cells {path} {
  global before removed
  set before [dict create]
  set stream [open $path]
  while { [gets $stream line] >= 0 } {
    lassign $line name state
    if { $name eq "removed" } {
      set removed $state
    } else {
      dict set before $name $state
    }
  }
  close $stream
  if { [dict size $before] == 0 } { fail "no cells in $path" }
}

# Every release 2.0 cell keeps its place, orientation, status and master;
# fill and decap cells alone may give way or be added.
proc check_release_cells {} {
  global before removed removable is_new new_cells
  set block [ord::get_db_block]
  set moved 0
  set gone 0
  foreach {name state} $before {
    if { $name in $removed } { continue }
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      incr gone
      puts "MASK_ECO lost $name"
      continue
    }
    set now [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
    if { $now ne $state } {
      incr moved
      puts "MASK_ECO changed $name: $state -> $now"
    }
  }
  set filled 0
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] || [dict exists $is_new [$inst getName]] } { continue }
    if { [[$inst getMaster] getName] ni $removable } { fail "unexpected new cell [$inst getName]" }
    incr filled
  }
  puts "MASK_ECO cells added [llength $new_cells], fill and decap removed [llength $removed], laid $filled,\
    other cells changed $moved, lost $gone"
  if { $moved != 0 || $gone != 0 } { fail "release 2.0 cells changed" }
}

proc write_results {} {
  write_db $::env(ECO_ODB)
  write_def $::env(ECO_DEF)
  if { [info exists ::env(ECO_NETLIST)] } {
    set ::env(REPORTS_DIR) $::env(ECO_REPORTS)
    source $::env(FLOW_HOME)/scripts/util.tcl
    write_verilog -remove_cells [find_physical_only_masters] $::env(ECO_NETLIST)
  }
}
