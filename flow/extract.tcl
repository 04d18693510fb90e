# Willet-CDE extraction of the routed database

source flow/settings.tcl
set stage $::env(STAGE)
read_views
read_db $out/$stage.odb

# Extract in a session of its own
# With extraction in the same session, the ECO's detailed route met some 750,000
# violations on nets that it had not touched and then crashed, so the ECO reads the
# parasitics from this file instead.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$stage.spef
puts "Wrote $out/$stage.spef"
