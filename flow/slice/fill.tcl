# Filler and decap cells before detailed routing, so that the router sees their metal
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
