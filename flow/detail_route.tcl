# Filler cells go in before detailed routing, so that the router sees their rails. Decap cells are
# left out because they break the kit's rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
