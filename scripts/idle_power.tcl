# Standard-cell power of one window at SS

source flow/settings.tcl
read_views
read_db $::env(DATABASE)

# Time the clock tree where the database has one, as the flow does after its clock tree stage
set clock_buffers [llength [get_cells -quiet clkbuf*]]
puts "idle_power: $clock_buffers clock tree buffers"
if {$clock_buffers > 0} {
  set ::clock_tree_built 1
}
read_constraints func
if {$clock_buffers > 0} {
  set_propagated_clock [all_clocks]
}

# Read the extracted parasitics, or estimate them before routing
if {$::env(SPEF) ne ""} {
  puts "idle_power: reading $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  puts "idle_power: no SPEF, so parasitics are estimated from placement"
  estimate_parasitics -placement
}

# Report the window from its own activity
set window $::env(WINDOW)
puts "idle_power: $window window from $::env(SAIF)"
read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation > $::env(OUT)/$window.annotation.txt
report_power -digits 6 > $::env(OUT)/$window.power.txt

# List every cell's power for the split by unit
report_power -instances [get_cells *] -digits 6 > $::env(OUT)/$window.instances.txt
puts "idle_power: wrote $::env(OUT)/$window.power.txt"
