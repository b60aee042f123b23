# Filler cells ahead of detailed routing

# Fillers laid after routing can break spacing to the routed Metal1, so the
# router sees them from the start.
filler_placement $::env(FILL_CELLS)
check_placement
