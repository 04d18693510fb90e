# Willet-CDE sign-off path terms

source flow/settings.tcl
set threads 2
set corner $::env(CORNER)
read_views [expr {$corner eq "SS" ? "slow" : "fast"}]
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
source flow/boundary_timing.tcl
set out [open $::env(TERMS) w]

# Write the worst path of one input or output edge with the terms of its slack
# The stages are timed first and each path's figures read at once, because a later
# search frees the paths that find_timing_paths returned.
proc terms {port kind rf clock_port} {
  global out
  set side [expr {$kind in {hold clock-to-output-early} ? "min" : "max"}]
  set direction [expr {[string match clock-to-output* $kind] ? "to" : "from"}]
  set clock_side [expr {$kind in {setup clock-to-output-early} ? "min" : "max"}]
  set data_stage [expr {$direction eq "from" ? [boundary_stage $port $side $rf] : 0}]
  set clock_stage [boundary_stage $clock_port $clock_side rise]
  set clock [boundary_clock $clock_port]
  set worst ""
  foreach end [find_timing_paths -${rf}_$direction [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {![$end is_check] && ![$end is_output_delay] || [sta::get_name [$end target_clk]] ne $clock} {
      continue
    }
    set slack [boundary_ps [$end slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [boundary_ps [$end data_required_time]] \
        [get_property [lindex [get_property $end points] 0] arrival] $data_stage \
        [boundary_ps [$end target_clk_delay]] $clock_stage [boundary_ps [$end margin]] [get_full_name [$end pin]]]
    }
  }
  if {$worst eq ""} {
    error "no $kind path at $port for a $rf edge against $clock"
  }
  puts $out [join [list path $port $kind $rf {*}$worst] \t]
}

# Write each port's paths
foreach {port kinds clock_port} $::env(PORTS) {
  puts "liberty_excerpt: $corner $port"
  foreach kind $kinds {
    foreach rf {rise fall} {
      terms $port $kind $rf $clock_port
    }
  }
}

# Write the early and late rising arrival at every sink with the clock's first stage
foreach clock_port {clk pclk} {
  set clock [boundary_clock $clock_port]
  puts $out [join [list stage $clock [boundary_stage $clock_port min rise] [boundary_stage $clock_port max rise]] \t]
  foreach pin [boundary_sinks] {
    set early [boundary_arrival $pin min rise $clock rise]
    set late [boundary_arrival $pin max rise $clock rise]
    if {$early ne "" && $late ne ""} {
      set macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
      puts $out [join [list sink $clock [get_full_name $pin] $early $late $macro] \t]
    }
  }
}
close $out
puts "liberty_excerpt: $corner terms in $::env(TERMS)"
