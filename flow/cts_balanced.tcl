# Willet-CDE clock tree

source flow/settings.tcl
load_stage detail_place {slow fast}
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# List the root gates
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    lappend root_gates [$inst getName]
    puts [format "Root gate %-40s %5d registers" [$inst getName] [expr {[llength [$net getITerms]] - 1}]]
  }
}
puts "Root gates: [llength $root_gates]"

# Disconnect the SRAM clock pins
# The tree builder would put the macros on a tree of their own, clocked well before
# the registers that they talk to, so they join the register tree after it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "SRAM clock pins held out: [llength $macro_pins]"

# Build the trees
# The tree builder traces through the root gates, builds a tree behind each, and balances
# them against the ungated registers with delay buffers. Given the nets as a list, it
# built each tree alone and left 108 ps of skew between them in run F07.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# Trace a clock net up to its port, or to the gate that it comes from
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Find the leaf nets of the ungated registers
# A leaf net is one that a tree buffer drives and that clocks registers only.
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[clock_source $net] eq "clk" && [leaf_net $net]} {
    lappend leaves [list $net {*}[$inst getLocation]]
  }
}

proc nearest_leaf {x y} {
  global leaves
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Move registers off branch nets
# The tree builder can leave a register on a net that feeds several buffers, at the end of
# a long branch wire (dtap_waddr[4], 56 um out, had 87 ps of clock slew in run F01). Such a
# register goes to the nearest ungated leaf net, whose arrival it then shares. Where no
# leaf lies within the reach of a leaf buffer, it gets a buffer of its own beside it, which
# puts it one level deeper (in run F07 that made u_bank_read.select_sample[1] the latest
# register, 44 ps after the leaves).
set branch_reach [ord::microns_to_dbu $clock_leaf_reach]
set branch_registers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      incr buffers
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
      lappend registers $iterm
    }
  }
  if {$buffers >= 2} {
    foreach iterm $registers {
      lappend branch_registers [list $net $iterm]
    }
  }
}
set branch_buffer [[ord::get_db] findMaster $clock_branch_buffer]
set moved 0
set count 0
foreach entry $branch_registers {
  lassign $entry branch iterm
  set register [$iterm getInst]
  lassign [nearest_leaf {*}[$register getLocation]] leaf distance
  if {[clock_source $branch] eq "clk" && $leaf ne "" && $distance <= $branch_reach} {
    $iterm disconnect
    $iterm connect $leaf
    puts [format "Register %s on branch %s moved to leaf %s %.1f um away" [$register getName] [$branch getName] [$leaf getName] [ord::dbu_to_microns $distance]]
    incr moved
    continue
  }
  puts [format "Register %s on branch %s: nearest leaf %.1f um away" [$register getName] [$branch getName] [ord::dbu_to_microns $distance]]
  set buffer [odb::dbInst_create $block $branch_buffer clkbuf_branch_$count]
  set net [odb::dbNet_create $block clknet_branch_$count]
  $net setSigType CLOCK
  $buffer setLocation {*}[$register getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  puts "Register [$register getName] on branch [$branch getName] buffered by [$buffer getName]"
  incr count
}
puts "Registers moved off branch nets: $moved to leaves, $count buffered"

# Hang the SRAM clock pins on a trunk of their own
# Each macro gets a buffer at its clock pin, and the buffers share a trunk from the clk
# port whose delay is matched to the ungated registers below. Hung on a branch of the
# register tree in run F07, the macros' long wires made that branch late, and the macros
# saw the clock 50 to 100 ps after their write-data registers, whose bits then took up
# to 13 hold buffers each.
set sram_buffer [[ord::get_db] findMaster $clock_sram_buffer]
set sum_x 0
set sum_y 0
foreach entry $macro_pins {
  lassign [[[lindex $entry 0] findITerm clk] getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set clock_net [[$block findBTerm clk] getNet]
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_sram_trunk]
set trunk_net [odb::dbNet_create $block clknet_sram_trunk]
$trunk_net setSigType CLOCK
$trunk setLocation [expr {$sum_x / [llength $macro_pins]}] [expr {$sum_y / [llength $macro_pins]}]
$trunk setPlacementStatus PLACED
[$trunk findITerm A] connect $clock_net
[$trunk findITerm Y] connect $trunk_net
set sram_pins {}
set count 0
foreach entry $macro_pins {
  lassign $entry inst old_net
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend sram_pins $pin
  puts [format "SRAM %-22s clock from %s by %s" [$inst getName] [$trunk_net getName] [$buffer getName]]
  incr count
}
global_connect
detailed_placement

# Report the subtrees as built
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_balance.tcl
balance_report "Clock tree as built"

# Delay the SRAM trunk to the ungated registers
# Buffers go in at the clk port, ahead of the trunk, until the macros' mean arrival lies
# within half a buffer of the ungated registers' mean.
lassign [balance_groups] groups ungated
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set delay_buffer [[ord::get_db] findMaster $clock_delay_buffer]
set head [$trunk findITerm A]
set step 25.0
set delays 0
for {set round 1} {$round <= 8} {incr round} {
  set target [balance_mean $ungated]
  set late [expr {[balance_mean $sram_pins] - $target}]
  set add [expr {int(floor(-$late / $step + 0.5))}]
  puts [format "SRAM trunk round %d: macros %+.1f ps against the ungated registers' %.1f ps, %d buffers to add" $round $late $target $add]
  if {$add == 0} {
    break
  }
  if {$add < 0} {
    # Take back the buffers next to the port, which the moving target overshot
    for {set index 0} {$index < -$add && $delays > 0} {incr index} {
      set buffer [$head getInst]
      set net [[$buffer findITerm Y] getNet]
      set next [lindex [lsearch -all -inline -not [$net getITerms] [$buffer findITerm Y]] 0]
      $next disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $next connect $clock_net
      set head $next
      incr delays -1
    }
    estimate_parasitics -placement
    continue
  }
  for {set index 0} {$index < $add} {incr index} {
    set buffer [odb::dbInst_create $block $delay_buffer clkbuf_sram_delay_$delays]
    set net [odb::dbNet_create $block clknet_sram_delay_$delays]
    $net setSigType CLOCK
    $buffer setLocation $port_x $port_y
    $buffer setPlacementStatus PLACED
    $head disconnect
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    $head connect $net
    set head [$buffer findITerm A]
    incr delays
  }
  estimate_parasitics -placement
  set gained [expr {[balance_mean $sram_pins] - $target - $late}]
  set step [expr {max(5.0, $gained / $add)}]
}
foreach pin $sram_pins {
  puts [format "SRAM %-22s clock at %.1f ps" [[$pin getInst] getName] [balance_arrival $pin]]
}
puts "SRAM trunk delay buffers: $delays"
global_connect
detailed_placement
estimate_parasitics -placement
balance_report "Clock tree with the SRAM trunk"

# Read the SDC again on the built tree
# The port budgets now refer to the register nearest the mean arrival.
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup at both corners
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
report_worst_slack -max

# Repair hold at both corners, away from the read data
# The read data has ample hold slack and buffers there would lengthen the read-data stage,
# so those nets are dont_touch while hold is repaired.
set read_data_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend read_data_nets [$iterm getNet]
    }
  }
}
foreach net $read_data_nets {
  $net setDoNotTouch 1
}
puts "Read data nets kept from hold repair: [llength $read_data_nets]"
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
foreach net $read_data_nets {
  $net setDoNotTouch 0
}
puts "Hold buffers after the clock tree: [expr {[llength [$block getInsts]] - $cells_before_hold}]"

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage cts
