# Willet-CDE clock tree

source flow/settings.tcl
load_stage detail_place {slow fast}
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# Find the trunks and the root gates
# Each root clock gate starts the subtree of its unit, so the tree is built on the two
# port nets and on the output net of every gate.
set trunks {}
foreach port {clk pclk} {
  lappend trunks [[[$block findBTerm $port] getNet] getName]
}
set subtrees {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    lappend subtrees [$net getName]
    puts [format "Root gate %-40s %5d registers" [$inst getName] [expr {[llength [$net getITerms]] - 1}]]
  }
}
puts "Root gates: [llength $subtrees]"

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
# The names go over as one plain string, because braces around an escaped name would
# become part of the name that the tree builder looks up.
clock_tree_synthesis -clk_nets [join [concat $trunks $subtrees] " "] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers \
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

# Buffer registers on branch nets
# The tree builder can leave a register on a net that feeds several buffers, at the end of
# a long branch wire (dtap_waddr[4], 56 um out, had 87 ps of clock slew in run F01). The
# nearest leaf of the same subtree can be as far, so each such register gets a buffer of
# its own beside it, which also puts it one level deeper, as deep as the leaves.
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
set count 0
foreach entry $branch_registers {
  lassign $entry branch iterm
  set register [$iterm getInst]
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
puts "Registers buffered off branch nets: $count"

# Hang each SRAM clock pin on the register tree
# Each macro gets a buffer of its own at its clock pin, fed from the net that drives the
# nearest ungated leaf buffer. The macro then sees the clock with its read address and
# control registers, and its 25 fF pin and long wire stay off the leaf nets.
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[clock_source $net] eq "clk"} {
    lappend leaves [list $net {*}[$inst getLocation]]
  }
}
set sram_buffer [[ord::get_db] findMaster $clock_sram_buffer]
set count 0
foreach entry $macro_pins {
  lassign $entry inst old_net
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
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
  if {$best eq ""} {
    error "no ungated register leaf for [$inst getName]"
  }
  set feed $best
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "SRAM %-22s clock from %s by %s (nearest leaf %.1f um away)" [$inst getName] [$feed getName] [$buffer getName] [ord::dbu_to_microns $best_distance]]
  incr count
}
global_connect
detailed_placement

# Read the SDC again on the built tree
# The port budgets now refer to the register nearest the mean arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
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
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
foreach net $read_data_nets {
  $net setDoNotTouch 0
}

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
