# SRAM placement along the data flow, southwest to northeast

set block [ord::get_db_block]

proc um_to_dbu { value } {
  return [ord::microns_to_dbu $value]
}

# Rows of the floorplan, in microns from the die origin
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Four bank columns fill the core width with equal gaps.
set bank_width 419.95
set bank_height 136.97
set bank_gap [expr { ($core_right - $core_left - 4 * $bank_width) / 3 }]
for {set column 0} {$column < 4} {incr column} {
  set column_x($column) [expr { $core_left + $column * ($bank_width + $bank_gap) }]
}

# Channel of each tile between the bank row with pins up and the one with pins down
set bank_channel 300.0
set lower_bank_y [expr { $core_bottom + 467.0 }]
set upper_bank_y [expr { $lower_bank_y + $bank_height + $bank_channel }]

# FIFOs end where the X tile ends, so the gap between them lines up with the tile gap.
set fifo_width 702.83
set fifo_x_x [expr { $column_x(1) + $bank_width - $fifo_width }]
set fifo_y_x $column_x(2)

# Peak lists centred over their tiles, flush with the north core edge
set list_width 416.64
set list_height 118.78
set list_y [expr { $core_top - $list_height }]
set list_x_x [expr { ($column_x(0) + $column_x(1) + $bank_width - $list_width) / 2 }]
set list_y_x [expr { ($column_x(2) + $column_x(3) + $bank_width - $list_width) / 2 }]

# Place of every SRAM by function: x, y and orientation. MX turns the pins north.
set places [dict create \
  fifo_x [list $fifo_x_x $core_bottom MX] \
  fifo_y [list $fifo_y_x $core_bottom MX] \
  bank_x0 [list $column_x(0) $lower_bank_y MX] \
  bank_x1 [list $column_x(1) $lower_bank_y MX] \
  bank_x2 [list $column_x(0) $upper_bank_y R0] \
  bank_x3 [list $column_x(1) $upper_bank_y R0] \
  bank_y0 [list $column_x(2) $lower_bank_y MX] \
  bank_y1 [list $column_x(3) $lower_bank_y MX] \
  bank_y2 [list $column_x(2) $upper_bank_y R0] \
  bank_y3 [list $column_x(3) $upper_bank_y R0] \
  list_x [list $list_x_x $list_y R0] \
  list_y [list $list_y_x $list_y R0]]

# Function of each SRAM from its master and its instance path
set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { ![string match RM_IHPSG13_* $master] } {
    continue
  }
  if { [string match *_2P_256x32_* $master] && [regexp {fifo_?([xy])} $name -> view] } {
    set role fifo_$view
  } elseif { [string match *_2P_256x16_* $master] && [regexp {bank_?([xy])[^0-9a-z]*([0-3])} $name -> view index] } {
    set role bank_$view$index
  } elseif { [string match *_1P_256x32_* $master] && [regexp {(?:list|peak)s?_([xy])\M} $name -> view] } {
    set role list_$view
  } else {
    utl::error FLW 201 "SRAM $name ($master) has no known function."
  }
  if { [lsearch $placed $role] >= 0 } {
    utl::error FLW 202 "Two SRAMs for $role, the second is $name."
  }
  lassign [dict get $places $role] x y orientation
  set x [expr { round($x * 200) / 200.0 }]
  set y [expr { round($y * 200) / 200.0 }]
  $inst setOrient $orientation
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus FIRM
  lappend placed $role
  utl::info FLW 203 "$role $name at $x $y $orientation"
}

if { [llength $placed] != 12 } {
  utl::error FLW 204 "Placed [llength $placed] SRAMs of 12."
}
