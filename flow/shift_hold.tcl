# Willet-CDE shift-mode hold repair

source flow/settings.tcl
read_views {slow fast}
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

# Repair hold in the shift mode
# The scan inputs are timed in this mode alone. Their budget counts from the mean clock
# arrival, and the first flop of a chain can be clocked later than that, so the
# functional repairs never see these paths. The margin covers the change at routing.
set shift_hold_margin 10
repair_timing -hold -hold_margin $shift_hold_margin -max_utilization $max_utilization

# Legalize and check
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_tns

save_stage shift_hold
