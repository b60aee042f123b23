# Netlist of a saved stage, for equivalence and simulation. Bond pads, corner
# cells and pad fillers carry no logic and have no timing view, so they are left out.
read_db $::env(ODB)
set physical {}
foreach master [[ord::get_db_block] getInsts] {
  set name [[$master getMaster] getName]
  if {[string match bondpad_* $name] || [string match sg13g2_Corner $name] || [string match sg13g2_Filler* $name]} {
    lappend physical $name
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_OUT)
