# FILL
# Fillers carry only the rails, so they go in after routing without touching a wire.
filler_placement $filler_cells
global_connect
check_placement -verbose
