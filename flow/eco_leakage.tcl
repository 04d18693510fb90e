# Willet-CDE leakage recovery on the routed database

source flow/settings.tcl
set step $::env(STEP)

# Targets
# A swap may leave no setup under 5 ps at SS and no hold under 4 ps at SS and FF, in either
# mode, plus the 0.3 ps by which the flow's session still differs from sign-off's (run K03).
# Where a worst slack stood under its target before recovery, that worst is the target.
set correlation 0.3
set setup_floor [expr {5.0 + $correlation}]
set hold_floor [expr {4.0 + $correlation}]

# Slack spent by a swap, as a share of the cell's delay at SS (the kit's cell_rise tables)
set delay_growth {SL 0.20 L 0.28}

proc worst_slacks {} {
  set found {}
  foreach corner {slow fast} {
    foreach side {max min} {
      dict set found $corner $side [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
    }
  }
  return $found
}

proc report_slacks {label slacks} {
  puts [format "%s: setup SS %.2f FF %.2f ps, hold SS %.2f FF %.2f ps" $label \
    [dict get $slacks slow max] [dict get $slacks fast max] [dict get $slacks slow min] [dict get $slacks fast min]]
}

proc load_mode {database mode} {
  global out
  read_views {slow fast}
  read_db $database
  foreach corner {slow fast} {
    read_spef -corner $corner $out/eco.spef
  }
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
}

# Worst slack at a cell's outputs, setup and hold, in ps
proc sta_cell {inst} {
  return [get_cells -quiet [string map {\\ {}} [$inst getName]]]
}

proc cell_slack {inst} {
  set setup ""
  set hold ""
  foreach pin [get_pins -quiet -of_objects [sta_cell $inst] -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && abs($value) < 1e9 && ($setup eq "" || $value < $setup)} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {[string is double -strict $value] && abs($value) < 1e9 && ($hold eq "" || $value < $hold)} {
      set hold $value
    }
  }
  return [list $setup $hold]
}

# Shift-mode room
# The functional session cannot hold the shift SDC as well, so a session of the shift mode
# notes each cell's slack beforehand.
if {$step eq "room"} {
  load_mode $out/eco_shift.odb shift
  set before [worst_slacks]
  report_slacks "Shift before recovery" $before
  set file [open $out/eco_leakage_shift.txt w]
  puts $file [list before $before]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    puts $file [list cell [$inst getName] {*}[cell_slack $inst]]
  }
  close $file
  puts "Wrote $out/eco_leakage_shift.txt"
  exit
}

# Fresh sessions check the result
if {$step eq "check"} {
  set mode $::env(MODE)
  load_mode $out/eco_leakage.odb $mode
  set fresh [worst_slacks]
  report_slacks "Fresh $mode session" $fresh
  set file [open $out/eco_leakage_slack.txt]
  set record [read $file]
  close $file
  set failed 0
  foreach {corner side floor} [list slow max $setup_floor slow min $hold_floor fast min $hold_floor] {
    set value [dict get $fresh $corner $side]
    set before [dict get $record $mode before $corner $side]
    set limit [expr {min($floor, $before)}]
    if {$value < $limit - 0.005} {
      puts [format "FAIL %s %s %s %.2f ps, under %.2f ps (%.2f before recovery)" $mode $corner $side $value $limit $before]
      set failed 1
    }
    if {[dict exists $record $mode after]} {
      set incremental [dict get $record $mode after $corner $side]
      puts [format "%s %s %s: incremental %.3f ps, fresh %.3f ps, before %.3f ps" $mode $corner $side $incremental $value $before]
      if {abs($incremental - $value) > 0.05} {
        puts "FAIL the swap session's incremental slack differs from a fresh session's"
        set failed 1
      }
    } else {
      puts [format "%s %s %s: fresh %.3f ps, before %.3f ps" $mode $corner $side $value $before]
    }
  }
  if {$failed} {
    error "leakage recovery fails its check in the $mode mode"
  }
  puts "Recovery keeps the $mode mode's targets"
  exit
}

# Recovery in the functional mode
load_mode $out/eco_shift.odb func
set block [ord::get_db_block]
set slow [sta::find_scene slow]
set before [worst_slacks]
report_slacks "Func before recovery" $before
set start [clock seconds]

# Read the shift mode's room
set file [open $out/eco_leakage_shift.txt]
set shift_room {}
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "before"} {
    set shift_before [lindex $line 1]
  } else {
    dict set shift_room [lindex $line 1] [lrange $line 2 3]
  }
}
close $file

# Note each library cell's leakage at SS
set leakage {}
foreach lib $slow_libs {
  set cell ""
  foreach {match name value} [regexp -all -inline {cell \((\S+)\) \{|leakage_power \(\) \{\s*value : ([-0-9.e+]+);\s*related_pg_pin : VDD;} [liberty_text $lib]] {
    if {$name ne ""} {
      set cell $name
    } elseif {$cell ne "" && ![dict exists $leakage $cell]} {
      dict set leakage $cell $value
    }
  }
}
puts "Library cells with a leakage at SS: [dict size $leakage]"

# Keep the clock network out
# Every cell that a clock reaches before a register or macro takes part in insertion
# delay and skew, and registers keep their Vt for the same reason (their clock pins load
# the tree).
set kept {}
set nets {}
foreach port {clk pclk} {
  lappend nets [$block findNet $port]
}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $kept [$inst getName]]} {
      continue
    }
    dict set kept [$inst getName] clock
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]])} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "Clock network cells kept: [dict size $kept]"

# Keep the shift-mode hold stage's swaps
set file [open $out/eco_shift.log]
set listing 0
set shift_swaps -1
while {[gets $file line] >= 0} {
  if {[regexp {^Vt swaps: (\d+)} $line -> shift_swaps]} {
    set listing 1
  } elseif {$listing && [regexp {^  (\S+)  \S+  \S+$} $line -> name]} {
    dict set kept $name shift
  } else {
    set listing 0
  }
}
close $file
if {$shift_swaps < 0} {
  error "$out/eco_shift.log lists no Vt swaps"
}
puts "Shift-mode swaps kept: $shift_swaps"

# Find a cell's next slower twin with the same outline and pins
proc slower_twin {master} {
  if {[$master findMTerm CLK] ne "NULL" || ![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $vt]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return ""
    }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$other_box $side]} {
        return ""
      }
    }
  }
  return $twin
}

proc pin_arrival {pin} {
  set worst ""
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value] && abs($value) < 1e9 && ($worst eq "" || $value > $worst)} {
      set worst $value
    }
  }
  return $worst
}

# Estimate a cell's delay at SS from the arrivals at its pins
proc cell_delay {inst} {
  set latest {input "" output ""}
  foreach pin [get_pins -quiet -of_objects [sta_cell $inst]] {
    set direction [get_property $pin direction]
    set arrival [pin_arrival $pin]
    if {$arrival ne "" && [dict exists $latest $direction]} {
      set value [dict get $latest $direction]
      if {$value eq "" || $arrival > $value} {
        dict set latest $direction $arrival
      }
    }
  }
  if {[dict get $latest input] eq "" || [dict get $latest output] eq ""} {
    return 0.0
  }
  return [expr {max(0.0, [dict get $latest output] - [dict get $latest input])}]
}

# Least shift-mode hold slack at the outputs that drive a cell
# A slower cell can have a smaller input pin, which speeds up its driver's other loads.
proc driver_shift_hold {inst} {
  global shift_room
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set name [[$other getInst] getName]
      if {[$other isOutputSignal] && [dict exists $shift_room $name]} {
        set hold [lindex [dict get $shift_room $name] 1]
        if {$hold ne "" && ($worst eq "" || $hold < $worst)} {
          set worst $hold
        }
      }
    }
  }
  return $worst
}

# Give back the swaps on each path under a target, least leakage per ps first
proc give_back {batch side floor {all 0}} {
  global block
  set paths [find_timing_paths -path_delay $side -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $floor -sort_by_slack]
  set returned {}
  foreach path $paths {
    set deficit [expr {$floor - 1e12 * [$path slack]}]
    set on_path {}
    set beside {}
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set name [[$iterm getInst] getName]
      if {[dict exists $batch $name] && ![dict exists $returned $name]} {
        dict set on_path $name [dict get $batch $name]
      }
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $batch $name] && ![dict exists $returned $name]} {
          dict set beside $name [dict get $batch $name]
        }
      }
    }

    # A swap beside the path moves it through its input pin, which loads the path's net
    if {$side eq "min" || [dict size $on_path] == 0} {
      set on_path [dict merge $beside $on_path]
    }
    set order [lsort -real -index 1 [lmap {name entry} $on_path {list $name [lindex $entry 1] [lindex $entry 2]}]]
    set given 0.0
    foreach entry $order {
      lassign $entry name ratio spent
      set inst [$block findInst $name]
      $inst swapMaster [lindex [dict get $batch $name] 0]
      dict set returned $name 1
      set given [expr {$given + $spent}]
      if {$side eq "max" && !$all && $given >= 1.5 * $deficit + 1.0} {
        break
      }
    }
  }
  return [list [llength $paths] [dict size $returned] $returned]
}

# Leakage at SS by Vt
proc leakage_by_vt {} {
  global block slow
  set sums {SL 0.0 L 0.0 R 0.0}
  set counts {SL 0 L 0 R 0}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    set cell [sta_cell $inst]
    if {$cell eq ""} {
      continue
    }
    dict set sums $vt [expr {[dict get $sums $vt] + [lindex [sta::instance_power $cell $slow] 2]}]
    dict incr counts $vt
  }
  return [list $sums $counts]
}

proc report_leakage {label} {
  lassign [leakage_by_vt] sums counts
  set total [expr {[dict get $sums SL] + [dict get $sums L] + [dict get $sums R]}]
  puts [format "%s leakage at SS %.4f mW: SLVT %.4f mW (%d cells), LVT %.4f mW (%d), RVT %.4f mW (%d)" $label \
    [expr {1e3 * $total}] [expr {1e3 * [dict get $sums SL]}] [dict get $counts SL] \
    [expr {1e3 * [dict get $sums L]}] [dict get $counts L] [expr {1e3 * [dict get $sums R]}] [dict get $counts R]]
}
report_leakage "Before recovery,"

# Swap in rounds, each on fresh slacks
# A round takes the candidates by leakage saved per ps of slack spent, swaps them all,
# and gives back swaps on every path that ends under a target, until none does.
set batch_size 3000
set setup_reserve 1.0
set shift_setup_room 40.0
set shift_hold_room 1.0
set swapped {}
for {set round 1} {$round <= 8} {incr round} {
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name]} {
      continue
    }
    set master [$inst getMaster]
    set twin [slower_twin $master]
    if {$twin eq ""} {
      continue
    }
    if {![dict exists $leakage [$master getName]] || ![dict exists $leakage [$twin getName]]} {
      continue
    }
    set old_leak [dict get $leakage [$master getName]]
    set new_leak [dict get $leakage [$twin getName]]
    if {$new_leak >= $old_leak} {
      continue
    }
    set setup [lindex [cell_slack $inst] 0]
    set shift [expr {[dict exists $shift_room $name] ? [dict get $shift_room $name] : {{} {}}}]
    set shift_setup [lindex $shift 0]
    regexp {_(SL|L)$} [$master getName] -> vt
    set spent [expr {max(0.5, [dict get $delay_growth $vt] * [cell_delay $inst])}]
    if {$setup ne "" && $setup < $setup_floor + $setup_reserve + $spent} {
      continue
    }
    if {$shift_setup ne "" && $shift_setup < $setup_floor + $shift_setup_room + $spent} {
      continue
    }
    set driver_hold [driver_shift_hold $inst]
    if {$driver_hold ne "" && $driver_hold < $hold_floor + $shift_hold_room} {
      continue
    }
    set cell [sta_cell $inst]
    set saved [expr {[lindex [sta::instance_power $cell $slow] 2] * (1.0 - $new_leak / $old_leak)}]
    lappend candidates [list $name $master $twin [expr {$saved / $spent}] $spent $saved]
  }
  set candidates [lrange [lsort -real -decreasing -index 3 $candidates] 0 [expr {$batch_size - 1}]]
  if {[llength $candidates] == 0} {
    break
  }

  # Swap the round's candidates
  set batch {}
  foreach entry $candidates {
    lassign $entry name master twin ratio spent saved
    [$block findInst $name] swapMaster $twin
    dict set batch $name [list $master $ratio $spent $saved]
  }

  # Give back until every path meets its target again
  set floors [list max [expr {min($setup_floor, [dict get $before slow max] - 0.001)}] \
    min [expr {min($hold_floor, [dict get $before slow min] - 0.001, [dict get $before fast min] - 0.001)}]]
  set returned 0
  # From the fifth pass on, a failing path gives back every swap on it
  for {set pass 1} {$pass <= 20} {incr pass} {
    set clean 1
    foreach {side floor} $floors {
      lassign [give_back $batch $side $floor [expr {$pass > 4}]] paths count names
      if {$paths > 0} {
        puts "  pass $pass: $paths [expr {$side eq "max" ? "setup" : "hold"}] paths under $floor ps, $count swaps given back"
        set clean 0
        if {$count == 0} {
          error "[expr {$side eq "max" ? "setup" : "hold"}] paths under $floor ps carry no swap of round $round"
        }
        set batch [dict remove $batch {*}[dict keys $names]]
        incr returned $count
      }
    }
    if {$clean} {
      break
    }
  }
  # A round that does not settle is given back whole and tried again at half the size
  if {!$clean} {
    dict for {name entry} $batch {
      [$block findInst $name] swapMaster [lindex $entry 0]
    }
    set batch_size [expr {$batch_size / 2}]
    puts "Round $round still fails after 20 passes, so all of its swaps are given back"
    if {$batch_size < 250} {
      break
    }
    continue
  }
  dict for {name entry} $batch {
    lassign $entry master ratio spent saved
    lappend swapped [list $name [$master getName] [[[$block findInst $name] getMaster] getName] $saved]
  }
  set now [worst_slacks]
  if {[dict get $now slow max] < [dict get $floors max] || min([dict get $now slow min], [dict get $now fast min]) < [dict get $floors min]} {
    error "round $round leaves a path under its target that no path search found"
  }
  puts [format "Round %d: %d candidates swapped, %d given back, setup SS %.2f ps, hold SS %.2f FF %.2f ps, %d s" \
    $round [llength $candidates] $returned [dict get $now slow max] [dict get $now slow min] [dict get $now fast min] \
    [expr {[clock seconds] - $start}]]
  if {[dict size $batch] == 0} {
    break
  }
}

# Record the swaps and the slacks
set after [worst_slacks]
report_slacks "Func after recovery" $after
report_leakage "After recovery,"
set counts {}
foreach entry $swapped {
  dict incr counts "[regsub {.*_ASAP7_75t_} [lindex $entry 1] {}] to [regsub {.*_ASAP7_75t_} [lindex $entry 2] {}]"
}
puts "Leakage swaps: [llength $swapped] ([join [lmap {key value} $counts {format "%s %d" $key $value}] {, }])"
set file [open $out/eco_leakage_swaps.txt w]
foreach entry $swapped {
  puts $file [join $entry \t]
}
close $file
set file [open $out/eco_leakage_slack.txt w]
puts $file [list func [list before $before after $after] shift [list before $shift_before]]
close $file
puts "Recovery took [expr {[clock seconds] - $start}] s"

save_stage eco_leakage
