# Willet-CDE flow timing for correlation

source flow/settings.tcl
set database $::env(DATABASE)
set mode $::env(MODE)
set table $::env(TABLE)

# Set up the session as the flow's ECO stages do
read_views {slow fast}
read_db $database
foreach {corner name} {slow SS fast FF} {
  read_spef -corner $corner [file rootname $database]_$name.spef
}
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

# Write every endpoint's worst slack at both corners
set file [open $table.tmp w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $file [join [list reference $mode $clock $pin] \t]
}
foreach {corner name} {slow SS fast FF} {
  foreach side {max min} {
    set count 0
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000] {
      set pin [$path pin]
      puts $file [join [list slack $mode $name $side [$path check_role] [$pin is_top_level_port] \
        [format %.6f [expr {1e9 * [$path slack]}]] [get_full_name $pin] [get_full_name [get_property $path startpoint]]] \t]
      incr count
    }
    puts "$mode $name $side: $count endpoints"
  }
}
close $file
file rename -force $table.tmp $table
puts "Wrote $table"
