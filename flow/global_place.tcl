# Willet-CDE global placement

source flow/settings.tcl
load_stage pins
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Place for timing at the slow corner
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
