# Willet-CDE detailed route

source flow/settings.tcl
load_stage global_route {slow fast} propagated
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route on the signal layers
# set_routing_layers keeps every signal and clock net on M2 to M7, below the M8 and M9 mesh.
detailed_route -output_drc $out/detail_route_drc.rpt -output_maze $out/detail_route_maze.log \
  -save_guide_updates -drc_report_iter_step 5 -verbose 1

# Check antennas and opens
set antennas [check_antennas -report_file $out/detail_route_antennas.rpt]
puts "Antenna violations: $antennas"
if {![design_is_routed]} {
  error "detailed route left unrouted nets"
}

save_stage detail_route
