# Willet-CDE floorplan and scan check

source flow/settings.tcl
set stage detail_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set synth_stat $out/synth_stat.txt
set database $out/$stage.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
if {![file exists $database]} {
  error "no database $database"
}

# Keep a report and the mended library copies beside it when asked, so that the flow's folder is only read
set report ""
if {[info exists ::env(REPORT)]} {
  set report $::env(REPORT)
  set out [file dirname $report]
  file mkdir $out
}
read_views
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$report ne ""} {
  utl::teeFileBegin $report
}

# Record each failure under its group, and each group's figure
set failures 0
set groups {}
set group outline
proc fail {message} {
  global failures groups group
  puts "FAIL $message"
  dict lappend groups $group $message
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

proc figure {text} {
  global figures group
  dict set figures $group $text
}
set figures {}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
puts "Checking $database"

# Outline and starting utilization
if {$core_utilization != 0.54 || $core_aspect != 1.5} {
  fail "settings give $core_utilization utilization and $core_aspect aspect, not 0.54 and 1.5"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.5) > 0.01} {
  fail [format "core is %.3f:1, not 3:2" $aspect]
} else {
  pass [format "core %.3f x %.3f um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]
}
if {[llength $core_size] == 2} {
  lassign $core_size frozen_width frozen_height
  set frozen_die_width [expr {$frozen_width + 2 * $core_margin}]
  set frozen_die_height [expr {$frozen_height + 2 * $core_margin}]
  if {abs([um [$core dx]] - $frozen_width) > 0.0005 || abs([um [$core dy]] - $frozen_height) > 0.0005} {
    fail [format "core %.3f x %.3f um, not the frozen %.3f x %.3f um" [um [$core dx]] [um [$core dy]] $frozen_width $frozen_height]
  } elseif {abs([um [$die dx]] - $frozen_die_width) > 0.0005 || abs([um [$die dy]] - $frozen_die_height) > 0.0005} {
    fail [format "die %.3f x %.3f um, not the frozen %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $frozen_die_width $frozen_die_height]
  } else {
    pass [format "outline equals the frozen core %.3f x %.3f um" $frozen_width $frozen_height]
  }
}
set die_text [format "die %.3f x %.3f um, %.1f um2" [um [$die dx]] [um [$die dy]] [area $die]]
pass $die_text
figure [format "core %.3f x %.3f um (%.3f:1), %s" [um [$core dx]] [um [$core dy]] $aspect $die_text]

set group starting_utilization
set stat [open $synth_stat]
regexp {Chip area for module '\\cde': ([0-9.]+)} [read $stat] -> synth_area
close $stat
set starting [expr {100 * $synth_area / [area $core]}]
if {[llength $core_size] == 2} {
  pass [format "outline frozen, starting utilization %.1f%%" $starting]
} elseif {abs($starting - 100 * $core_utilization) > 1} {
  fail [format "starting utilization %.1f%%, not %.0f%%" $starting [expr {100 * $core_utilization}]]
} else {
  pass [format "starting utilization %.1f%% of synthesized cells and macros" $starting]
}
figure [format "%.1f%% of synthesized cells and macros" $starting]

# Placed utilization
# Fill and decap cells are left out, so that a filled database reads like a placed one.
set group utilization
set used 0.0
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
    continue
  }
  set used [expr {$used + [area [$inst getBBox]]}]
}
set placed [expr {100 * $used / [area $core]}]
if {$placed > $max_utilization} {
  fail [format "placed utilization %.1f%% over %d%%" $placed $max_utilization]
} else {
  pass [format "placed utilization %.1f%% (%d fill cells left out)" $placed $fill]
}
figure [format "%.1f%% of the core, cells, taps and macros" $placed]

# Macros: place, grid, orientation and pins facing the logic
set group macros
set expected {
  u_bank_a0 {fakeram_256x64 MY} u_bank_a1 {fakeram_256x64 R0}
  u_bank_b0 {fakeram_256x64 R180} u_bank_b1 {fakeram_256x64 MX}
  u_dtap_table {fakeram_32x46 R0} u_score_table {fakeram7_128x64 R0}
}
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [dict size $expected]} {
  fail "[llength $macros] macros, expected [dict size $expected]"
}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set wrapper [lindex [split $name .] 0]
  set box [$inst getBBox]
  if {![dict exists $expected $wrapper]} {
    fail "$name is no macro of the plan"
    continue
  }
  lassign [dict get $expected $wrapper] master orientation
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is [[$inst getMaster] getName], not $master"
  }
  if {[$inst getOrient] ne $orientation} {
    fail "$name is placed [$inst getOrient], not $orientation"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "$name is not fixed"
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  set pin [[$inst findITerm {rd_out[0]}] getBBox]
  set facing [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
  set room [expr {$facing eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  if {[um $room] < 2 * $macro_halo} {
    fail "$name faces its pins $facing onto the core edge"
  }
  if {[string match u_bank_* $wrapper]} {
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($pin_y - $middle_y) > abs($center_y - $middle_y)} {
      fail "$name puts its read data away from the middle strip"
    }
  }
  pass [format "%s %s at %.3f %.3f, pins facing %s" $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $facing]
}
figure "[llength $macros] macros placed as planned"

# Keep-outs: no row, and once legalized no cell, within the halo of a macro
set group keep_outs
set halo [ord::microns_to_dbu $macro_halo]
proc near {box macros halo} {
  foreach macro $macros {
    set far [$macro getBBox]
    if {[$box xMin] < [$far xMax] + $halo && [$far xMin] - $halo < [$box xMax] && [$box yMin] < [$far yMax] + $halo && [$far yMin] - $halo < [$box yMax]} {
      return [$macro getName]
    }
  }
  return ""
}
set intruders 0
foreach row [$block getRows] {
  set macro [near [$row getBBox] $macros $halo]
  if {$macro ne "" && [incr intruders] <= 5} {
    fail "row [$row getName] runs into the keep-out of $macro"
  }
}
set legal [expr {![catch {check_placement}]}]
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set macro [near [$inst getBBox] $macros $halo]
  if {$macro ne "" && [incr intruders] <= 5} {
    fail "[$inst getName] lies within the keep-out of $macro"
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more rows or cells in keep-outs"
} elseif {$intruders == 0} {
  pass "no row[expr {$legal ? " and no cell" : ""}] within $macro_halo um of a macro[expr {$legal ? "" : " (cells not legalized yet)"}]"
}
figure "no row[expr {$legal ? " or cell" : ""}] within $macro_halo um of a macro"

# Pin sides
set group pin_sides
set sides {
  west {snap_*}
  east {res_*}
  north {apb_* pclk presetn irq}
  south {clk rst_n test_mode scan_*}
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  incr signal_pins
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "$name has no pin"
    incr misplaced
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set number [[$tech findLayer $layer] getRoutingLevel]
  set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
  set highest [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
  if {$side ne $wanted || $number < $lowest || $number > $highest} {
    fail "$name is on the $side edge on $layer, wanted $wanted within [join $signal_layers -]"
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "every signal pin on its edge, within [join $signal_layers -]"
}
figure "$signal_pins signal pins on their edges within [join $signal_layers -]"

# Routing layers and supply pins
set group routing_layers
figure "signals on [join $signal_layers -], supply pins on M9"
if {$signal_layers ne {M2 M7}} {
  fail "signal layers are [join $signal_layers -], not M2-M7"
}
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne "M9"} {
    fail "$net pins are on {$layers}, not M9"
  } else {
    pass "$net pins on M9"
  }
}
# Scan chains: follow each from scan_in through buffers to scan_out
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The scan inputs and the scan output port that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set group scan_chains
set chained [dict create]
set chains [expr {$core_chains + $apb_chains}]
for {set index 0} {$index < $chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set wanted [expr {$index < $core_chains ? "clk" : "pclk"}]
  set net [$port getNet]
  set length 0
  set last ""
  set domains {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $index forks or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $loads] scan loads)"
      break
    }
    set next [lindex $loads 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    if {[dict exists $chained [$next getName]]} {
      fail "chain $index loops back to [$next getName]"
      break
    }
    if {[regexp $first_stage [$next getName]]} {
      fail "chain $index holds the synchronizer first stage [$next getName] at place [expr {$length + 1}]"
    }
    dict set chained [$next getName] $index
    lappend domains [clock_port [[$next findITerm CLK] getNet]]
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index ends at '$end'"
  } elseif {$domains ne $wanted} {
    fail "chain $index is clocked by {$domains}, not $wanted"
  } else {
    pass "chain $index: $length flops on $wanted"
  }
}

# Every flop is scanned but the synchronizers' first stages and the reset synchronizers
set plain_flop {^u_(core|apb)_reset\.stage[12][^[:alnum:]_]}
set unscanned 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDF* $master] && [regexp $first_stage $name]} {
    set problem "$name ($master) is a synchronizer first stage but a scan flop"
  } elseif {[string match SDF* $master] && ![dict exists $chained $name]} {
    set problem "$name is in no chain"
  } elseif {[regexp {^DFF} $master] && ![regexp $plain_flop $name] && ![regexp $first_stage $name]} {
    set problem "$name ($master) is not a scan flop"
  } else {
    if {[regexp {^DFF} $master]} {
      incr plain
    }
    continue
  }
  if {[incr unscanned] <= 5} {
    fail $problem
  }
}
if {$unscanned > 5} {
  fail "[expr {$unscanned - 5}] more flops outside the chains"
}
if {$unscanned == 0} {
  pass "[dict size $chained] scan flops in $chains chains, $plain plain flops (synchronizer first stages and reset synchronizers) aside"
}
figure "[dict size $chained] scan flops in $chains chains"

# Each synchronizer's first stage drives nothing but its own second stage
# Its output is followed through combinational cells to the flops, macros and ports that it reaches.
proc reached_sinks {net depth} {
  set sinks {}
  if {[llength [$net getBTerms]] > 0} {
    foreach bterm [$net getBTerms] {
      lappend sinks "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set mname [$master getName]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} $mname]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {$depth >= 6} {
      lappend sinks "[$inst getName] (too deep to follow)"
    } else {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[reached_sinks [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $sinks
}

set group synchronizers
set stages 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $first_stage $name]} {
    continue
  }
  incr stages
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sinks {*}[reached_sinks [$iterm getNet] 0]
    }
  }
  set second [lindex $sinks 0]
  if {[llength $sinks] != 1 || ![string match */D $second]
      || ![regexp {^(DFF|SDF)} [[[$block findInst [file dirname $second]] getMaster] getName]]} {
    fail "$name drives [llength $sinks] loads, not one flop's D: [lrange $sinks 0 3]"
  } else {
    pass "$name drives only [file dirname $second]"
  }
}
if {$stages != 7} {
  fail "$stages synchronizer first stages found, not 7 (five cde_sync, two reset synchronizers)"
}

# Sum up by group
puts ""
if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
} else {
  puts "FLOORPLAN CHECK PASSED"
}
puts "Results"
set names [dict keys $figures]
foreach name [dict keys $groups] {
  if {$name ni $names} {
    lappend names $name
  }
}
foreach name $names {
  if {[dict exists $groups $name]} {
    set messages [dict get $groups $name]
    set more [expr {[llength $messages] > 1 ? " and [expr {[llength $messages] - 1}] more" : ""}]
    puts "FAIL $name [lindex $messages 0]$more"
  } else {
    puts "PASS $name [dict get $figures $name]"
  }
}
if {$report ne ""} {
  utl::teeFileEnd
}
if {$failures} {
  exit 1
}
