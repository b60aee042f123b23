# Static IR drop of one rail, with the power of each instance given in a file

# The layout is read from DEF with the technology LEF, because the flow's database holds the
# per-length resistances of its parasitic estimate in place of the layers' sheet resistances.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram/$macro.lef
}
read_def $env(DEF)
set block [ord::get_db_block]

# Rail voltages
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $env(SUPPLY) }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# Instance power, with names as the netlist writes them, without escapes
set watts [dict create]
set file [open $env(POWER)]
while { [gets $file line] >= 0 } {
  lassign [split $line \t] name value
  dict set watts $name $value
}
close $file

set loaded 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [dict exists $watts $name] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    set total [expr { $total + [dict get $watts $name] }]
    incr loaded
  }
}
puts "IR-LOAD instances [dict size $watts] loaded $loaded watts $total"
if { $loaded != [dict size $watts] } {
  utl::error FLW 201 "[expr { [dict size $watts] - $loaded }] instances of $env(POWER) are not in the layout."
}

# The net's ports sit on the bond pads of its supply pads and are the only sources.
set net [$block findNet $env(NET)]

# One supply pad left unbonded (OPEN_PAD), or the only one bonded (ONLY_PAD): the port pins on its
# bond pad go, or all the others do.
set open_pad [expr { [info exists env(OPEN_PAD)] ? $env(OPEN_PAD) : "" }]
set only_pad [expr { [info exists env(ONLY_PAD)] ? $env(ONLY_PAD) : "" }]
if { $open_pad ne "" && $only_pad ne "" } {
  utl::error FLW 215 "OPEN_PAD and ONLY_PAD cannot both be set."
}
set pad [expr { $open_pad ne "" ? $open_pad : $only_pad }]
if { $pad ne "" } {
  set bond [$block findInst IO_BOND_$pad]
  if { $bond eq "NULL" } {
    utl::error FLW 211 "No bond pad IO_BOND_$pad in the layout."
  }
  set bond_net [[$bond findITerm pad] getNet]
  if { $bond_net eq "NULL" || [$bond_net getName] ne $env(NET) } {
    utl::error FLW 212 "$pad is not a supply pad of $env(NET)."
  }
  set outline [$bond getBBox]
  set found 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      set on_pad 0
      foreach box [$pin getBoxes] {
        if { [$box xMin] >= [$outline xMin] && [$box yMin] >= [$outline yMin]
             && [$box xMax] <= [$outline xMax] && [$box yMax] <= [$outline yMax] } {
          puts "[expr { $open_pad ne "" ? "IR-OPEN" : "IR-ONLY" }] $pad [[$box getTechLayer] getName]\
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
          incr on_pad
        }
      }
      # A pin is removed or kept whole, so one that reaches off the bond pad would mix its sources with others.
      if { $on_pad && $on_pad != [llength [$pin getBoxes]] } {
        utl::error FLW 213 "A port pin of $env(NET) lies partly on IO_BOND_$pad."
      }
      incr found $on_pad
      if { ($open_pad ne "" && $on_pad) || ($only_pad ne "" && !$on_pad) } {
        odb::dbBPin_destroy $pin
      }
    }
  }
  if { $found == 0 } {
    utl::error FLW 214 "No port of $env(NET) lies on IO_BOND_$pad."
  }
}

foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      puts "IR-SOURCE [[$box getTechLayer] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
    }
  }
}

analyze_power_grid -net $env(NET) -voltage_file $env(OUT).voltage.csv -enable_em -em_outfile $env(OUT).current.csv
