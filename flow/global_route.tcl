# Willet-CDE global route

source flow/settings.tcl
load_stage shift_hold {slow fast} propagated
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# Buffer the scan and test nets
# The SDC holds scan_en and test_mode constant, so repair skips their nets and scan_en
# reaches its 4,800 pins from the port unbuffered. The hold is lifted for one repair and
# then set again as the SDC has it.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -max_utilization $max_utilization
set_case_analysis 0 $test_ports
detailed_placement
check_placement -verbose

# Derate the layers
# M2 and M3 carry most of the pin access under the cells, so they lose more tracks.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and map the congestion
global_route -congestion_iterations 50 -congestion_report_file $out/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup, then hold at both corners
# Most of the setup repair is done here on global-route parasitics, so that the routed
# ECO is small. It uses Vt swaps, sizing and pin swaps alone: a repair with buffering had
# not finished a pass in 8 minutes on F12's database, where this one took 41 s on the
# worst endpoint (run G03) and 15.6 min on all of them at 4 threads (run E06, -47.6 to
# -21.4 ps). The Vt swaps broke hold in G03, so hold is repaired after them.
global_route -start_incremental
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin 0 -max_utilization $max_utilization \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
report_worst_slack -max
report_tns
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/global_route_congestion_repair.rpt

# Check antennas and repair any
# The kit states no antenna rules, so the check is normally clean.
set antennas [check_antennas]
puts "Antenna violations: $antennas"
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_antennas
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage global_route
write_guides $out/global_route.guide
