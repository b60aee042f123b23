# Supply feed from the north and south pad busses, drawn on the grid as
# built: TopMetal1, TopVia2 and TopMetal2 only

# The flow sources this step inside a procedure, so the names that the
# procedures below share are declared global.
global block tech topmetal1 topvia2 topmetal2 via_rule cut cut_pitch enclosure wires topmetal2_boxes cuts \
  cut_spacing
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set topmetal1 [$tech findLayer TopMetal1]
set topvia2 [$tech findLayer TopVia2]
set topmetal2 [$tech findLayer TopMetal2]
set die [$block getDieArea]
set die_middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set die_middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]

proc um {value} {
  ord::microns_to_dbu $value
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc near {box boxes distance} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if { $a0 < $x1 + $distance && $a1 > $x0 - $distance && $b0 < $y1 + $distance && $b1 > $y0 - $distance } {
      return 1
    }
  }
  return 0
}

# Straps wider than 30 um would need slits (layout rules, Metal Slits, Slt.c).
set strap_width [um 30.0]
set strap_margin [um 6.0]
set wide_spacing [um 5.0]

# Grid as generated: rings and upright TopMetal1 straps
set ring_topmetal2 [dict create]
set ring_topmetal1 [dict create]
set uprights {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        continue
      }
      set layer [$sbox getTechLayer]
      set ring [expr { [$sbox getWireShapeType] eq "RING" }]
      if { $ring && $layer eq $topmetal2 } {
        set side [expr { [$sbox yMin] > $die_middle_y ? "north" : "south" }]
        dict set ring_topmetal2 $net $side [box_list $sbox]
      }
      if { $ring && $layer eq $topmetal1 } {
        set side [expr { [$sbox xMin] > $die_middle_x ? "east" : "west" }]
        dict set ring_topmetal1 $net $side [box_list $sbox]
        lappend uprights [list [$sbox xMin] [$sbox xMax]]
      }
      if { !$ring && $layer eq $topmetal1 && [$sbox getDY] > [$sbox getDX] } {
        lappend uprights [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}
set uprights [lsort -integer -index 0 $uprights]

# Pad ring on the north and south sides: the busses as the supply pads'
# TopMetal1 pins give them, and the VDD pads' own TopMetal2 pins, which the
# pad joins to its bus with TopVia2 of its own
proc pin_boxes {inst pin layer} {
  set boxes {}
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if { [$geometry getTechLayer] ne $layer } {
        continue
      }
      set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      $transform apply $rect
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc tallest {boxes} {
  set sized {}
  foreach box $boxes {
    lappend sized [list {*}$box [expr { [lindex $box 3] - [lindex $box 1] }]]
  }
  lrange [lindex [lsort -integer -index 4 $sized] end] 0 3
}

set bus [dict create]
set vdd_pins [dict create north {} south {}]
set vdd_pads [dict create north {} south {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni {sg13g2_IOPadVdd sg13g2_IOPadVss} } {
    continue
  }
  # Pads of the west and east sides lie on their side.
  set box [$inst getBBox]
  if { [$box getDX] > [$box getDY] } {
    continue
  }
  set side [expr { [$box yMin] > $die_middle_y ? "north" : "south" }]
  foreach {net pin} {VDD vdd VSS vss} {
    set boxes [pin_boxes $inst $pin $topmetal1]
    if { [llength $boxes] == 0 } {
      utl::error FLW 301 "[$inst getName]: no TopMetal1 shape on pin $pin"
    }
    # The bus is the pin's tallest shape; the others lie at the bond pad.
    dict set bus $side $net [tallest $boxes]
  }
  if { $master eq "sg13g2_IOPadVdd" } {
    dict lappend vdd_pins $side [tallest [pin_boxes $inst vdd $topmetal2]]
    dict lappend vdd_pads $side [box_list $box]
  }
}
foreach side {north south} {
  if { [llength [dict get $vdd_pins $side]] == 0 || ![dict exists $bus $side] } {
    utl::error FLW 302 "no supply pads found on the $side side"
  }
}

# TopVia2 arrays from the kit's generate rule
set via_rule [$tech findViaGenerateRule viagen67]
set cut [um 0.9]
set cut_pitch [um 1.96]
set enclosure [um 0.5]
proc topvia2 {dx dy} {
  global block via_rule cut cut_pitch enclosure topmetal1 topvia2 topmetal2
  set name feed_topvia2_${dx}_${dy}
  set via [$block findVia $name]
  if { $via ne "NULL" } {
    return $via
  }
  set columns [expr { ($dx - 2 * $enclosure - $cut) / $cut_pitch + 1 }]
  set rows [expr { ($dy - 2 * $enclosure - $cut) / $cut_pitch + 1 }]
  set x_enclosure [expr { ($dx - $columns * $cut - ($columns - 1) * ($cut_pitch - $cut)) / 2 }]
  set y_enclosure [expr { ($dy - $rows * $cut - ($rows - 1) * ($cut_pitch - $cut)) / 2 }]
  set params [odb::dbViaParams]
  $params setBottomLayer $topmetal1
  $params setCutLayer $topvia2
  $params setTopLayer $topmetal2
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr { $cut_pitch - $cut }]
  $params setYCutSpacing [expr { $cut_pitch - $cut }]
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule $via_rule
  $via setViaParams $params
  return $via
}

set wires [dict create]
foreach net {VDD VSS} {
  dict set wires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
}
proc add_box {net layer box} {
  global wires topmetal2_boxes topmetal2
  odb::dbSBox_create [dict get $wires $net] $layer {*}$box STRIPE
  if { $layer eq $topmetal2 } {
    dict lappend topmetal2_boxes $net $box
  }
}

# An array goes only where no cut of another array lies within the cut
# spacing, since two arrays on different grids would merge their cuts.
set cut_spacing [um 1.06]
proc add_via {net box} {
  global wires cuts cut_spacing
  if { [near $box $cuts $cut_spacing] } {
    return 0
  }
  lassign $box x0 y0 x1 y1
  set via [topvia2 [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]
  odb::dbSBox_create [dict get $wires $net] $via [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }] STRIPE
  lappend cuts $box
  return 1
}

# TopMetal2 of each net and every TopVia2 cut, as drawn so far
proc top_shapes {} {
  global block topmetal2 topvia2 topmetal2_boxes cuts
  set topmetal2_boxes [dict create VDD {} VSS {}]
  set cuts {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          if { [$sbox getTechLayer] eq $topmetal2 } {
            dict lappend topmetal2_boxes $net [box_list $sbox]
          }
          continue
        }
        foreach via_box [$sbox getViaBoxes] {
          if { [$via_box getTechLayer] eq $topmetal2 } {
            dict lappend topmetal2_boxes $net [box_list $via_box]
          } elseif { [$via_box getTechLayer] eq $topvia2 } {
            lappend cuts [box_list $via_box]
          }
        }
      }
    }
  }
}
top_shapes

# North and south pad connections
# The pdn generator joined the pad ring to the core ring only on the west and
# east sides, so the north and south pads fed the core through the pad ring's
# busses and its corners. VDD crosses the VSS bus on TopMetal2 into the outer
# ring, VSS crosses under the VDD ring on TopMetal1 into the inner ring. The
# VSS straps keep clear of the upright TopMetal1 straps, so they stand in the
# gaps between them; VDD stands on each VDD pad's pin and in the same gaps.
set places {}
for {set index 1} {$index < [llength $uprights]} {incr index} {
  set low [expr { [lindex [lindex $uprights [expr { $index - 1 }]] 1] + $strap_margin }]
  set high [expr { [lindex [lindex $uprights $index] 0] - $strap_margin }]
  if { $high - $low >= $strap_width } {
    lappend places [expr { ($low + $high) / 2 - $strap_width / 2 }]
  }
}

set vdd_count 0
set vss_count 0
foreach side {north south} {
  lassign [dict get $bus $side VDD] - vdd_bus_low - vdd_bus_high
  lassign [dict get $bus $side VSS] - vss_bus_low - vss_bus_high
  lassign [dict get $ring_topmetal2 VDD $side] - vdd_ring_low - vdd_ring_high
  lassign [dict get $ring_topmetal2 VSS $side] - vss_ring_low - vss_ring_high
  if { $side eq "north" } {
    set vdd_span [list $vdd_ring_low $vdd_bus_high]
    set vss_span [list $vss_ring_low $vss_bus_high]
  } else {
    set vdd_span [list $vdd_bus_low $vdd_ring_high]
    set vss_span [list $vss_bus_low $vss_ring_high]
  }

  # Two straps fill the pad's 65 um pin, 5 um apart.
  foreach pin [dict get $vdd_pins $side] {
    lassign $pin x0 - x1 -
    foreach left [list $x0 [expr { $x1 - $strap_width }]] {
      add_box VDD $topmetal2 [list $left [lindex $vdd_span 0] [expr { $left + $strap_width }] [lindex $vdd_span 1]]
      incr vdd_count
    }
  }
  foreach left $places {
    set right [expr { $left + $strap_width }]
    set strap [list $left [lindex $vss_span 0] $right [lindex $vss_span 1]]
    add_box VSS $topmetal1 $strap
    add_via VSS [list $left $vss_ring_low $right $vss_ring_high]
    incr vss_count

    # A VDD strap beside a VDD pad's own TopMetal2 would break the wide-line
    # spacing, and its vias would land on the pad's.
    set strap [list $left [lindex $vdd_span 0] $right [lindex $vdd_span 1]]
    if { [near $strap [dict get $vdd_pads $side] $wide_spacing] } {
      continue
    }
    add_box VDD $topmetal2 $strap
    add_via VDD [list $left $vdd_bus_low $right $vdd_bus_high]
    incr vdd_count
  }
}
puts "FEED $vdd_count VDD and $vss_count VSS straps from the north and south pad busses"

# East pad connections beside u_pad_vss_3
# u_pad_vss_3 stands at the south-east corner beside u_pad_vss_2, and through
# its own and its neighbours' pad connections it took the corner's load from
# u_pad_vss_2. The VSS pad connections within 250 um of its middle are taken
# out, so its current reaches the ring further north along the pad bus.
set pad [$block findInst u_pad_vss_3]
set pad_box [$pad getBBox]
set pad_middle [expr { ([$pad_box yMin] + [$pad_box yMax]) / 2 }]
lassign [dict get $ring_topmetal1 VSS east] ring_left - - -
set removed {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if { [$sbox isVia] || [$sbox getTechLayer] ne $topmetal2 || [$sbox xMin] != $ring_left
         || [$sbox getDY] > [$sbox getDX] } {
      continue
    }
    set middle [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
    if { abs($middle - $pad_middle) <= [um 250] } {
      lappend removed [box_list $sbox]
      odb::dbSBox_destroy $sbox
    }
  }
}
set removed_vias 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if { ![$sbox isVia] } {
      continue
    }
    set middle [$sbox getViaXY]
    set via [$sbox getBlockVia]
    if { $via ne "NULL" && [$via getTopLayer] eq $topmetal2 && [near [list {*}$middle {*}$middle] $removed 0] } {
      odb::dbSBox_destroy $sbox
      incr removed_vias
    }
  }
}
top_shapes
puts "FEED [llength $removed] VSS pad connections and their $removed_vias TopVia2 arrays removed beside u_pad_vss_3"

# Core TopMetal2 straps carried on to the ring
# The pdn generator stopped many TopMetal2 straps at the last upright strap.
# Each is carried on to the ring's upright side of its own net unless a shape
# of the other net lies within the wide-line spacing, and fill gives way.
set same_spacing [um 2.0]
set extensions {}
set skipped 0
set bridged 0
set joined 0
foreach net {VDD VSS} {
  set other [expr { $net eq "VDD" ? "VSS" : "VDD" }]
  set stripes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [$sbox getTechLayer] eq $topmetal2 && [$sbox getWireShapeType] eq "STRIPE"
           && [$sbox getDX] > [um 1000] } {
        lappend stripes [box_list $sbox]
      }
    }
  }
  foreach stripe $stripes {
    lassign $stripe x0 y0 x1 y1
    foreach side {west east} {
      lassign [dict get $ring_topmetal1 $net $side] ring_left - ring_right -
      if { $side eq "west" && $x0 > $ring_left } {
        set box [list $ring_left $y0 $x0 $y1]
      } elseif { $side eq "east" && $x1 < $ring_right } {
        set box [list $x1 $y0 $ring_right $y1]
      } else {
        continue
      }
      if { [near $box [dict get $topmetal2_boxes $other] $wide_spacing] } {
        incr skipped
        continue
      }
      # A same-net shape less than the 2 um spacing away is joined to it,
      # so that no notch is left between them.
      set bridges {}
      lassign $box b0 c0 b1 c1
      foreach same [dict get $topmetal2_boxes $net] {
        lassign $same a0 d0 a1 d1
        if { ![near $box [list $same] $same_spacing] || [near $box [list $same] 1] } {
          continue
        }
        if { $a0 < $b1 && $a1 > $b0 } {
          set low [expr { $d1 <= $c0 ? $d1 : $c1 }]
          set high [expr { $d1 <= $c0 ? $c0 : $d0 }]
          lappend bridges [list [expr { max($a0, $b0) }] $low [expr { min($a1, $b1) }] $high]
        } elseif { $d0 < $c1 && $d1 > $c0 } {
          set low [expr { $a1 <= $b0 ? $a1 : $b1 }]
          set high [expr { $a1 <= $b0 ? $b0 : $a0 }]
          lappend bridges [list $low [expr { max($d0, $c0) }] $high [expr { min($d1, $c1) }]]
        } else {
          set bridges {}
          lappend bridges corner
          break
        }
      }
      if { "corner" in $bridges } {
        incr skipped
        continue
      }
      lappend extensions $box
      add_box $net $topmetal2 $box
      foreach bridge $bridges {
        add_box $net $topmetal2 $bridge
        incr bridged
      }
      incr joined [add_via $net [list $ring_left $y0 $ring_right $y1]]
    }
  }
}
puts "FEED [llength $extensions] TopMetal2 straps carried to the ring, $joined with a TopVia2 array of their own,\
  $bridged gaps to the same net closed, $skipped left short beside the other net"
