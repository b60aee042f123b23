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

# Supply pad left unbonded: its port pins go, so the rest of the net's pads feed the grid
if { [info exists env(OPEN_PAD)] && $env(OPEN_PAD) ne "" } {
  set bond [$block findInst IO_BOND_$env(OPEN_PAD)]
  if { $bond eq "NULL" } {
    utl::error FLW 211 "No bond pad IO_BOND_$env(OPEN_PAD) in the layout."
  }
  set bond_net [[$bond findITerm pad] getNet]
  if { $bond_net eq "NULL" || [$bond_net getName] ne $env(NET) } {
    utl::error FLW 212 "$env(OPEN_PAD) is not a supply pad of $env(NET)."
  }
  set outline [$bond getBBox]
  set opened 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      set on_pad 0
      foreach box [$pin getBoxes] {
        if { [$box xMin] >= [$outline xMin] && [$box yMin] >= [$outline yMin]
             && [$box xMax] <= [$outline xMax] && [$box yMax] <= [$outline yMax] } {
          puts "IR-OPEN $env(OPEN_PAD) [[$box getTechLayer] getName] [ord::dbu_to_microns [$box xMin]]\
            [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
          incr on_pad
        }
      }
      # A pin is removed whole, so one that reaches off the bond pad would take other sources with it.
      if { $on_pad && $on_pad != [llength [$pin getBoxes]] } {
        utl::error FLW 213 "A port pin of $env(NET) lies partly on IO_BOND_$env(OPEN_PAD)."
      }
      if { $on_pad } {
        odb::dbBPin_destroy $pin
        incr opened $on_pad
      }
    }
  }
  if { $opened == 0 } {
    utl::error FLW 214 "No port of $env(NET) lies on IO_BOND_$env(OPEN_PAD)."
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
