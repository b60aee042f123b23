# Pad ring: four rows of pads, corners, fillers and bond pads

set block [ord::get_db_block]

# Sides, in row order (west and east from south, north and south from west)
set pad_sides {
  IO_WEST {core_clk hit_clk hit_data[17] VDD hit_data[16] hit_data[15] hit_data[14] IOVDD
           hit_data[13] hit_data[12] hit_data[11] VSS hit_data[10] hit_data[9] hit_valid IOVSS rst_n}
  IO_SOUTH {hit_busy hit_data[8] VDD hit_data[7] hit_data[6] IOVSS hit_data[5] hit_data[4]
            VSS hit_data[3] hit_data[2] IOVDD hit_data[1] VDD hit_data[0] VSS}
  IO_EAST {VSS IOVDD seed_data[15] VDD seed_data[14] seed_data[13] seed_data[12] IOVSS
           seed_data[11] seed_data[10] seed_data[9] seed_data[8] seed_data[7] seed_data[6] seed_clk}
  IO_NORTH {spi_sclk spi_cs_n VDD spi_mosi spi_miso IOVSS test_mode scan_en VSS seed_valid
            trigger_accept IOVDD seed_data[5] seed_data[4] VDD seed_data[3] seed_data[2] VSS
            seed_data[1] seed_data[0]}
}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Signal pads are found by the port on their pad pin
set pad_of_port [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "pad" && [[[$iterm getInst] getMaster] isPad] } {
      dict set pad_of_port [$bterm getName] [[$iterm getInst] getName]
    }
  }
}

# Supply pads are found by master and taken in name order
set free_supply_pads [dict create]
dict for {supply master_name} $supply_masters {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend names [$inst getName]
    }
  }
  dict set free_supply_pads $supply [lsort -dictionary $names]
}

# Ring rows
set sealring_offset 70.0
set bondpad_size 70.0
set pad_depth 180.0
set pad_width 80.0
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr { $sealring_offset + $bondpad_size }]

# Pads spread evenly, so every pad has a gap for fillers on each side
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set row_start [expr { $sealring_offset + $bondpad_size + $pad_depth }]
dict for {row entries} $pad_sides {
  if { $row == "IO_WEST" || $row == "IO_EAST" } {
    set row_length [expr { $die_height - 2 * $row_start }]
  } else {
    set row_length [expr { $die_width - 2 * $row_start }]
  }
  set pitch [expr { $row_length / [llength $entries] }]
  set index 0
  foreach entry $entries {
    if { [dict exists $supply_masters $entry] } {
      set names [dict get $free_supply_pads $entry]
      if { [llength $names] == 0 } {
        utl::error FLW 101 "No $entry pad left for $row."
      }
      set inst_name [lindex $names 0]
      dict set free_supply_pads $entry [lrange $names 1 end]
    } elseif { [dict exists $pad_of_port $entry] } {
      set inst_name [dict get $pad_of_port $entry]
    } else {
      utl::error FLW 102 "Port $entry has no pad."
    }
    set location [expr { $row_start + $pitch * ($index + 0.5) - $pad_width / 2 }]
    set location [expr { round($location) }]
    place_pad -row $row -location $location $inst_name
    incr index
  }
}

dict for {supply names} $free_supply_pads {
  if { [llength $names] > 0 } {
    utl::error FLW 103 "Supply pads left unplaced: $names"
  }
}

# Corners and fillers
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Bond pads and the chip's terminals on them
set pad_names {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend pad_names [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr { -$bondpad_size }]] $pad_names
place_io_terminals */pad -allow_non_top_layer

remove_io_rows
global_connect
