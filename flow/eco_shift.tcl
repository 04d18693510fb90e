# Willet-CDE shift-mode hold ECO on the rerouted database

source flow/settings.tcl
read_views {slow fast}
read_db $out/eco_pins.odb
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_pins.spef
}
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts [format "Shift hold %.1f ps, setup %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::worst_slack_cmd max]}]]

# Find a cell's twin in another Vt
# The routed ECO adds the shift mode's hold buffers that flow/eco_shift_plan.tcl planned
# on the routed database, and its functional repair and reroute can still move a scan
# input's hold path (scan_in[9], -3.6 ps in run F03). What is left under the margin here
# is mended by Vt swaps. Cells take another Vt with the same outline and pins, so the
# wires stay as they are.
proc twin {master vt} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base old]} {
    return ""
  }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  if {$other eq "NULL" || $vt eq $old || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set found [$other findMTerm [$mterm getName]]
    if {$found eq "NULL"} {
      return ""
    }
    set box [$mterm getBBox]
    set found_box [$found getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$found_box $side]} {
        return ""
      }
    }
  }
  return $other
}
proc slower_master {master} {
  if {[string match *_SL [$master getName]]} {
    return [twin $master L]
  }
  return [twin $master R]
}

# Tell whether a net reaches nothing but scan inputs
proc scan_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]] && [scan_only [[$inst findITerm Y] getNet]]} {
      continue
    }
    return 0
  }
  return 1
}

# Slow the scan-only cells of the failing hold paths
set target [expr {$hold_margin * 1e-12 / 2}]
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $target -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  set chosen {}
  foreach path $paths {
    foreach pin [[$path path] pins] {
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {[[$inst getMaster] findMTerm CLK] eq "NULL" && [slower_master [$inst getMaster]] ne "" && [scan_only [$iterm getNet]]} {
        dict set chosen [$inst getName] $inst
      }
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {name inst} $chosen {
    set old [[$inst getMaster] getName]
    $inst swapMaster [slower_master [$inst getMaster]]
    lappend swapped [list $name $old [[$inst getMaster] getName]]
  }
  puts [format "Round %d: %d paths under %.1f ps, %d cells swapped, hold %.1f ps" $round [llength $paths] [expr {1e12 * $target}] [dict size $chosen] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
# Speed up the leaf clock of the registers that still fail
# Where no scan-only cell is left to slow, the capture register's leaf buffer takes
# SLVT, so the register is clocked a little earlier. That takes the same time from the
# setup of every register on the leaf, so the buffer must have 10 ps of functional setup
# slack on all of them, as the Vt-swap ECO found.
set room {}
set file [open $out/eco_vt_leaves.txt]
while {[gets $file line] >= 0} {
  dict set room [lindex $line 0] [lindex $line 1]
}
close $file
set paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $target -sort_by_slack]
set leaves {}
foreach path $paths {
  set endpoint [sta::sta_to_db_pin [$path pin]]
  if {$endpoint eq "NULL" || $endpoint eq ""} {
    continue
  }
  set clock [[$endpoint getInst] findITerm CLK]
  if {$clock eq "NULL"} {
    continue
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
      if {[dict exists $room [$leaf getName]] && [dict get $room [$leaf getName]] >= 10.0 && [twin [$leaf getMaster] SL] ne ""} {
        dict set leaves [$leaf getName] $leaf
      }
    }
  }
}
dict for {name leaf} $leaves {
  set old [[$leaf getMaster] getName]
  $leaf swapMaster [twin [$leaf getMaster] SL]
  lappend swapped [list $name $old [[$leaf getMaster] getName]]
}
puts [format "Leaf buffers sped up: %d, hold %.1f ps" [dict size $leaves] [expr {1e12 * [sta::worst_slack_cmd min]}]]

puts "Vt swaps: [llength $swapped]"
foreach entry $swapped {
  puts "  [join $entry {  }]"
}
puts [format "Swapped shift hold %.1f ps, setup %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::worst_slack_cmd max]}]]

save_stage eco_shift
