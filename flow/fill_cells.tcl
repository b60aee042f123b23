# Decap and filler cells ahead of detailed routing

# Cells laid after routing can break spacing to the routed Metal1 (decap cells
# break M1.b), so the router sees them from the start. Decap cells go first:
# their Activ and GatPoly carry the core towards the kit's global density
# minimums (35% Activ, 15% GatPoly), which fill outside the rows cannot reach
# alone, and they hold charge on the rails. The placer takes the widest cell
# that fits, so filler cells close only the gaps left.
filler_placement [concat sg13g2_decap_8 sg13g2_decap_4 $::env(FILL_CELLS)]
check_placement
