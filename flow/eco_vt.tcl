# Willet-CDE Vt-swap ECO on the rerouted database

source flow/settings.tcl
load_stage eco {slow fast} propagated $out/eco.spef
set block [ord::get_db_block]

# Time the rerouted design on its own extraction
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "Rerouted setup %.1f ps, hold %.1f ps" [expr {1e12 * $setup_before}] [expr {1e12 * $hold_before}]]

# Find the faster twin of a cell
# The kit draws each cell in LVT, RVT and SLVT with the same outline and pins, so a swap
# leaves every wire valid and needs no reroute. The swaps go straight to the database,
# because the resizer's swaps, made with the global router's incremental mode open, cut
# the wires of 82 nets around the swapped cells in run F01. Registers keep their Vt, so
# that no clock-to-output gets faster on the scan paths, whose hold margin is small.
proc faster_master {master} {
  if {[$master findMTerm CLK] ne "NULL"} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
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

# Swap the cells of the worst paths to SLVT
# Each round swaps every LVT and RVT cell on the worst path of each endpoint under half
# the ECO margin, until none is left or no cell on those paths can be swapped. A cell
# whose output has less than 15 ps of hold slack keeps its Vt, because the faster cell
# took 5.6 ps of hold from a shared path in the first trial.
set hold_room 15.0
set block [ord::get_db_block]
set swapped {}
set margin [expr {$eco_setup_margin * 1e-12 / 2}]
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  set candidates {}
  foreach path $paths {
    foreach pin [[$path path] pins] {
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[faster_master [$inst getMaster]] ne ""} {
        dict set candidates [$inst getName] [list $inst [get_full_name $pin]]
      }
    }
  }

  # Hold is read once the paths are no longer in use, since that updates the timing
  set chosen {}
  dict for {name entry} $candidates {
    lassign $entry inst pin_name
    if {[get_property [get_pins $pin_name] slack_min] >= $hold_room} {
      dict set chosen $name $inst
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {name inst} $chosen {
    set old [[$inst getMaster] getName]
    $inst swapMaster [faster_master [$inst getMaster]]
    lappend swapped [list $name $old [[$inst getMaster] getName]]
  }
  puts [format "Round %d: %d paths under %.1f ps, %d cells swapped, setup %.1f ps" $round [llength $paths] [expr {1e12 * $margin}] [dict size $chosen] [expr {1e12 * [sta::worst_slack_cmd max]}]]
}
puts "Vt swaps: [llength $swapped]"
foreach entry $swapped {
  puts "  [join $entry {  }]"
}
puts [format "Swapped setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_tns

# Note each leaf clock buffer's setup room
# The shift-mode hold ECO may speed up a leaf buffer, which takes setup from every
# register that it clocks, so it reads the functional setup slack of those registers here.
set file [open $out/eco_vt_leaves.txt w]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set worst 1e9
  set registers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || [$master findMTerm CLK] eq "NULL" || [$master isBlock]} {
      continue
    }
    incr registers
    foreach pin [get_pins -quiet "[string map {\\ {}} [[$iterm getInst] getName]]/*"] {
      if {[get_property $pin direction] eq "input" && [get_property $pin name] ne "CLK"} {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  if {$registers > 0} {
    puts $file [list [$inst getName] $worst]
  }
}
close $file

save_stage eco_vt
