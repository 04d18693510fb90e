# Willet-CDE placement repair and legalization

source flow/settings.tcl
load_stage scan_stitch
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout
buffer_ports
repair_design -max_utilization $max_utilization

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -max_utilization $max_utilization

# Remove buffer strings on scan inputs
# Timing repair shields a critical net from its scan load one buffer per pass, and the
# string that builds up can fail on its own.
set strings {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set found {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend found [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $found] >= 2} {
    lappend strings {*}$found
  }
}
puts "Buffers on scan input strings: [llength $strings]"
if {[llength $strings] > 0} {
  remove_buffers {*}$strings
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Pull each lane's clones inside its lane
# Global placement can leave a clone just outside the box of its own lane's datapath
# registers, so such a clone is moved 2 um inside that box before legalization.
set lane_datapath {x_real x_imag coef_real coef_imag phase delta_offset h2 delta0 acc_real acc_imag
  real_sum_row real_carry_row imag_sum_row imag_carry_row peak sum}
set lane_boxes [dict create]
set lane_clones {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} register
  if {![regexp {^g_lane\[(\d+)\]\.u_lane\.([a-z0-9_]+)(\[\d+\])?$} $register -> lane base]} {
    continue
  }
  if {[string match *_clone $base]} {
    lappend lane_clones [list $lane $inst]
  }
  if {$base ni $lane_datapath} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $lane_boxes $lane]} {
    dict set lane_boxes $lane [list $x $y $x $y]
  }
  lassign [dict get $lane_boxes $lane] x0 y0 x1 y1
  dict set lane_boxes $lane [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
set inside [ord::microns_to_dbu 2.0]
set pulled 0
foreach entry $lane_clones {
  lassign $entry lane inst
  lassign [dict get $lane_boxes $lane] x0 y0 x1 y1
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set new_x [expr {max($x0 + $inside, min($x1 - $inside, $x))}]
  set new_y [expr {max($y0 + $inside, min($y1 - $inside, $y))}]
  if {($x < $x0 || $x > $x1 || $y < $y0 || $y > $y1)} {
    lassign [$inst getLocation] left bottom
    $inst setLocation [expr {$left + $new_x - $x}] [expr {$bottom + $new_y - $y}]
    puts [format "Clone %s pulled into lane %d by %.1f um" [$inst getName] $lane [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]]
    incr pulled
  }
}
puts "Clones pulled into their lanes: $pulled of [llength $lane_clones]"

# Legalize, then repair what legalization cost and legalize again
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/detail_place_$net.rpt
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage detail_place
