# Willet-CDE final views

source flow/settings.tcl
# Load with the ECO's extraction ahead of the SDC
# Fill changes no signal wire, so those parasitics serve until the final extraction.
load_stage fill {slow fast} propagated $out/eco_pins.spef
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Write the database and the views
# They are written before extraction, which drops the router's patches.
save_stage final
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v
write_sdc $out/final.sdc

# Extract and time both corners
# The kit has one set of extraction rules, so the SS and FF files carry the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach {corner name} {slow SS fast FF} {
  write_spef $out/final_$name.spef
  read_spef -corner $corner $out/final_$name.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
