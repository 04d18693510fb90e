# Willet-CDE timing ECO on the routed database

source flow/settings.tcl
source flow/eco_route.tcl
load_stage detail_route {slow fast} propagated
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Time the routed design on extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $out/detail_route.spef
}
report_eco_slack "Routed func"
set before [eco_snapshot]

# Repair setup and hold in the functional mode
# Setup is repaired by sizing, Vt and pin swaps alone. Rebuffering builds its trees from
# global routes, which the routed database holds only in part, and stopped with RSZ-0074.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Legalize and route the touched nets
eco_legalize $before
set nets [eco_touched_nets $before]
global_connect
global_route -end_incremental
eco_route $nets $out/eco_drc.rpt

save_stage eco
eco_extract eco
report_eco_slack "Rerouted func"
