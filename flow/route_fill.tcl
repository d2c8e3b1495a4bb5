# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
