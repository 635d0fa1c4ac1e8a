# Filler cells before detailed routing, so that the router sees the rows' final contents
filler_placement $::env(FILL_CELLS)
check_placement
