# Core grid, SRAM grids and the ring to the supply pads

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE -connect_to_pads

# The ring must fit in the 30 um between the core edge and the pads' inner edge.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 2.5 -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# The TopMetal1 pitch is a quarter of the bank pitch, so one strap pair falls in every gap between SRAMs.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 8.0 -spacing 10.0 -pitch 127.5 -offset 69.5 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 8.0 -spacing 10.0 -pitch 100.0 -offset 40.0 \
  -extend_to_core_ring

# Each rail's via stack to a TopMetal1 strap is kept to 6 cuts across. At the
# strap's full width the stacks closed every upright Metal2 and Metal4 track
# under the strap, and global routing ran short there.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 6
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grids: Metal5 stripes across the upright Metal4 supply pins
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -spacing 6.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
