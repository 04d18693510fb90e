# Willet-CDE boundary timing

proc boundary_ps {seconds} {
  sta::time_sta_ui $seconds
}

# Find the extreme arrival of one edge at a pin
# Given a clock and its edge, only the paths from that edge count, timed from the edge.
# The timer's tag names the clock in its fourth word and the clock edge in its fifth.
# The search runs first, because a vertex holds no paths before it.
proc boundary_arrival {pin side rf {clock ""} {clock_rf rise}} {
  sta::worst_slack_cmd $side
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set time [boundary_ps [$path arrival]]
      if {$clock ne ""} {
        lassign [lrange [$path tag] 3 4] tag_clock tag_edge
        if {$tag_clock ne $clock || $tag_edge ne [expr {$clock_rf eq "rise" ? "^" : "v"}]} {
          continue
        }
        set time [expr {$time - [boundary_ps [[sta::find_clock $clock] time $clock_rf]]}]
      }
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

# Find the clock that a port carries
proc boundary_clock {port} {
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      if {[sta::get_full_name $source] eq $port} {
        return [sta::get_name $clock]
      }
    }
  }
  error "no clock on port $port"
}

# Time the stage from a port to its nearest load
# The timer counts a port's driving cell and the wire to each load as one edge. The
# stage to the nearest load is left to the driver outside, and the wire to any farther
# load stays in the block's figures.
proc boundary_stage {port side rf} {
  set pin [sta::get_port_pin_error port $port]
  set start [boundary_arrival $pin $side $rf]
  if {$start eq ""} {
    error "no $side $rf arrival at port $port"
  }
  set stage ""
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set time [boundary_arrival $load $side $rf]
    if {$time ne "" && ($stage eq "" || $time - $start < $stage)} {
      set stage [expr {$time - $start}]
    }
  }
  if {$stage eq ""} {
    error "no load of port $port is timed"
  }
  return $stage
}

# Time one input's setup or hold against a clock port, for one input edge
# A path under set_max_delay -ignore_clock_latency, such as a reset's, counts no
# capture clock at all.
proc boundary_check {port kind rf clock_port} {
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  set clock_side [expr {$kind eq "setup" ? "min" : "max"}]
  set data_stage [boundary_stage $port $side $rf]
  set clock_stage [boundary_stage $clock_port $clock_side rise]
  set worst ""
  foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_path_delay]} {
      set clocked 0
    } elseif {[$end is_check] && [sta::get_name [$end target_clk]] eq [boundary_clock $clock_port]} {
      set clocked 1
    } else {
      continue
    }
    set start [get_property [lindex [get_property $end points] 0] arrival]
    set data [expr {[boundary_ps [$end data_arrival_time]] - $start - $data_stage}]
    set capture 0
    if {$clocked} {
      set capture [expr {[boundary_ps [$end target_clk_delay]] - $clock_stage}]
    }
    set margin [boundary_ps [$end margin]]
    set value [expr {$kind eq "setup" ? $data - $capture + $margin : $capture - $data + $margin}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Time the latest or earliest clock-to-output of one output edge
proc boundary_output {port rf clock_port {side max}} {
  set clock [boundary_clock $clock_port]
  set arrival [boundary_arrival [sta::get_port_pin_error port $port] $side $rf $clock]
  if {$arrival eq ""} {
    return ""
  }
  expr {$arrival - [boundary_stage $clock_port $side rise]}
}

# List the clock pins of the tree's sinks, flops and macros, without the clock gates
proc boundary_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set gate 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Time the earliest or latest insertion of one clock edge
proc boundary_insertion {clock_port side rf sinks} {
  set clock [boundary_clock $clock_port]
  set stage [boundary_stage $clock_port $side $rf]
  set found ""
  foreach pin $sinks {
    set time [boundary_arrival $pin $side $rf $clock $rf]
    if {$time ne "" && ($found eq "" || ($side eq "max" ? $time > $found : $time < $found))} {
      set found $time
    }
  }
  if {$found eq ""} {
    error "no sink of $clock_port is clocked"
  }
  expr {$found - $stage}
}
