# Abstract and netlists of the final database
read_db $::env(ODB)

write_abstract_lef $::env(LEF)

# Physical-only cells by their LEF class: fill and decap, taps, pad fillers,
# corners and bond pads. Antenna diodes stay, as they load their nets.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  switch -glob [$master getType] {
    CORE_SPACER - CORE_WELLTAP - ENDCAP* - PAD_SPACER - COVER* {
      lappend physical [$master getName]
    }
  }
}
set physical [lsort -unique $physical]
puts "physical-only masters: $physical"

write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
write_verilog -remove_cells $physical $::env(NETLIST)
