# fillers and decaps go in ahead of the router, so that it sees their rails and pins
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
