# Chip terminals on the bond pads

# Each signal terminal has a port on its bond pad and a second one on the pin
# of its pad, which the router's extractor takes as a pin of its own that no
# metal reaches. Only the port on the bond pad is kept.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] < 2 } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![[[$iterm getInst] getMaster] isPad] } {
      continue
    }
    set pad [[$iterm getInst] getBBox]
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if { [$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] &&
           [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax] } {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
