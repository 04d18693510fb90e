# Willet-CDE fill

source flow/settings.tcl
load_stage eco_shift

# Fill every row
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage fill
