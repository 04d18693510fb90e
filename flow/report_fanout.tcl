# Willet-CDE lane control fanout and clone placement

source flow/settings.tcl
set database $out/detail_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set report build/reports/fanout.txt
if {[info exists ::env(REPORT)]} {
  set report $::env(REPORT)
}
if {![info exists ::env(THREADS)]} {
  set threads 4
}

# Limit
# The specification allows 24 sinks, and MAX_SINKS can only lower it.
set max_sinks 24
if {[info exists ::env(MAX_SINKS)]} {
  if {![string is integer -strict $::env(MAX_SINKS)] || $::env(MAX_SINKS) > $max_sinks || $::env(MAX_SINKS) < 1} {
    error "MAX_SINKS must be a whole number from 1 to $max_sinks"
  }
  set max_sinks $::env(MAX_SINKS)
}

# Count the lanes in the RTL
set file [open rtl/cde.sv]
set found [regexp {parameter\s+int\s+LANES\s*=\s*(\d+)} [read $file] -> lane_count]
close $file
if {!$found} {
  error "no LANES parameter in rtl/cde.sv"
}

set failures {}
set groups {}
set group lane_fanout
proc fail {message} {
  global failures groups group
  puts "FAIL $message"
  lappend failures $message
  dict lappend groups $group $message
}

# Read the database
# The mended library copies go beside the report, so that the flow's folder is only read.
if {![file exists $database]} {
  error "no database $database"
}
set out [file dirname $report]
file mkdir $out
puts "Reading $database"
read_views
read_db $database
set block [ord::get_db_block]

# Find the roots, the clones and the lane registers by name
# Flat synthesis names a register after one of the wires that it drives, so the
# lane_active root can carry the name of the lanes' active port.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set root_patterns {
  restart_phase_root {(^|\.)(restart_phase_root|restart_root\[0\])$}
  restart_delta_root {(^|\.)(restart_delta_root|restart_root\[1\])$}
  clear_real_root    {(^|\.)(clear_real_root|clear_root\[0\])$}
  clear_imag_root    {(^|\.)(clear_imag_root|clear_root\[1\])$}
  enable_root        {(^|\.)enable_root$}
  lane_active        {(^|\.)lane_active$|\.u_lane\.active$}
}
set clone_roots {
  restart_phase_clone      restart_phase_root
  restart_delta_low_clone  restart_delta_root
  restart_delta_high_clone restart_delta_root
  clear_real_low_clone     clear_real_root
  clear_real_high_clone    clear_real_root
  clear_imag_low_clone     clear_imag_root
  clear_imag_high_clone    clear_imag_root
  enable_clone             enable_root
}
set lane_datapath {x_real x_imag coef_real coef_imag phase delta_offset h2 delta0 acc_real acc_imag
  real_sum_row real_carry_row imag_sum_row imag_carry_row peak sum}

proc center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set roots [dict create]
set clones [dict create]
set lane_boxes [dict create]
set lane_sums [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  set name [plain [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name {} register
  dict for {root pattern} $root_patterns {
    if {[regexp $pattern $register]} {
      dict lappend roots $root $inst
    }
  }
  if {![regexp {^g_lane\[(\d+)\]\.u_lane\.([a-z0-9_]+)(\[\d+\])?$} $register -> lane base]} {
    continue
  }
  if {[dict exists $clone_roots $base]} {
    dict lappend clones [list $lane $base] $inst
  }

  # Gather each lane's box and its accumulator centroid
  if {$base in $lane_datapath} {
    lassign [center $inst] x y
    if {![dict exists $lane_boxes $lane]} {
      dict set lane_boxes $lane [list $x $y $x $y]
    }
    lassign [dict get $lane_boxes $lane] x0 y0 x1 y1
    dict set lane_boxes $lane [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    if {$base in {acc_real acc_imag}} {
      if {![dict exists $lane_sums $lane]} {
        dict set lane_sums $lane {0 0 0}
      }
      lassign [dict get $lane_sums $lane] flops sum_x sum_y
      dict set lane_sums $lane [list [incr flops] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
  }
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Follow a net through buffers and inverters to the input pins that it reaches
# Scan inputs are loads on the same net, so they count as sinks.
proc buffered {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc sinks {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend found port:[$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[buffered [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_pin {sink} {
  return [expr {![string match port:* $sink] && [[$sink getMTerm] getName] eq "SI"}]
}

# Find the registers that feed a net through buffers, inverters and at most one gate
proc feeders {net gates} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL"} {
      lappend found $inst
      continue
    }
    set left $gates
    if {![buffered $master]} {
      if {$left == 0} {
        continue
      }
      incr left -1
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[feeders [$input getNet] $left]
      }
    }
  }
  return $found
}

# Count a register's sinks
# Where a root drives one gate besides its scan load, normally the gate that merges
# the clones' synchronous reset, that gate's sinks are counted too, since its net
# is the broadcast.
proc count {inst} {
  set all [sinks [output_net $inst]]
  set scan 0
  set logic {}
  foreach sink $all {
    if {[scan_pin $sink]} {
      incr scan
    } else {
      lappend logic $sink
    }
  }
  set through -
  if {[llength $logic] == 1 && ![string match port:* [lindex $logic 0]]} {
    set gate [[lindex $logic 0] getInst]
    if {[[$gate getMaster] findMTerm CLK] eq "NULL"} {
      set through [llength [sinks [output_net $gate]]]
    }
  }
  return [list [llength $all] $scan $through]
}

set rows {}
proc judge {name inst} {
  global max_sinks rows
  lassign [count $inst] sinks scan through
  set result pass
  if {$sinks - $scan == 0} {
    set result "FAIL no sinks"
    fail "$name drives nothing but its scan load"
  } elseif {$sinks > $max_sinks} {
    set result "FAIL over $max_sinks"
    fail "$name drives $sinks sinks ($scan scan), over $max_sinks"
  } elseif {$through ne "-" && $through > $max_sinks} {
    set result "FAIL over $max_sinks beyond its gate"
    fail "$name drives one gate with $through sinks, over $max_sinks"
  }
  lappend rows [list $name [plain [$inst getName]] $sinks $scan $through $result]
}

# Check the roots
set root_insts [dict create]
foreach root [dict keys $root_patterns] {
  puts "Counting the sinks of $root"
  set found {}
  if {[dict exists $roots $root]} {
    set found [dict get $roots $root]
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers match the $root root, not one"
    lappend rows [list $root - - - - "FAIL [llength $found] found"]
    continue
  }
  dict set root_insts $root [lindex $found 0]
  judge $root [lindex $found 0]
}

# Check the clones' sinks and roots
set clone_rows {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  puts "Counting the sinks of lane $lane's clones"
  if {![dict exists $lane_sums $lane]} {
    set group clone_placement
    fail "lane $lane has no accumulator registers to place its clones against"
    set group lane_fanout
  }
  dict for {clone root} $clone_roots {
    set found {}
    if {[dict exists $clones [list $lane $clone]]} {
      set found [dict get $clones [list $lane $clone]]
    }
    if {[llength $found] != 1} {
      fail "lane $lane has [llength $found] registers named $clone, not one, as when synthesis merges equal registers"
      lappend rows [list "lane $lane $clone" - - - - "FAIL [llength $found] found"]
      continue
    }
    set inst [lindex $found 0]
    judge "lane $lane $clone" $inst
    if {[dict exists $root_insts $root] && [dict get $root_insts $root] ni [feeders [[$inst findITerm D] getNet] 1]} {
      fail "lane $lane $clone is not fed by $root"
    }

    # Place the clone against its lane
    # The bound is the box of the lane's own datapath registers, the only placement
    # region that a lane has, and the report adds the distances to the lane's
    # accumulator centroid and to the clone's own sinks.
    if {![dict exists $lane_sums $lane]} {
      continue
    }
    set point [center $inst]
    lassign [dict get $lane_sums $lane] flops sum_x sum_y
    set centroid [list [expr {$sum_x / $flops}] [expr {$sum_y / $flops}]]
    set sink_x 0
    set sink_y 0
    set placed 0
    foreach sink [sinks [output_net $inst]] {
      if {![string match port:* $sink] && ![scan_pin $sink]} {
        lassign [center [$sink getInst]] x y
        set sink_x [expr {$sink_x + $x}]
        set sink_y [expr {$sink_y + $y}]
        incr placed
      }
    }
    set to_sinks -
    if {$placed > 0} {
      set to_sinks [format %.1f [distance $point [list [expr {$sink_x / $placed}] [expr {$sink_y / $placed}]]]]
    }
    lassign [dict get $lane_boxes $lane] x0 y0 x1 y1
    lassign $point x y
    set result pass
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      set result "FAIL outside its lane"
      set group clone_placement
      fail [format "lane %d %s at (%.1f, %.1f) lies outside its lane's box (%.1f, %.1f) to (%.1f, %.1f)" $lane $clone $x $y $x0 $y0 $x1 $y1]
      set group lane_fanout
    }
    lappend clone_rows [list $lane $clone $x $y [distance $point $centroid] $to_sinks $result]
  }
}

# Write the report
utl::teeFileBegin $report
puts "Lane control fanout and clone placement of $database"
puts "Sinks are the input pins that a register reaches through buffers and inverters, scan inputs included, at most $max_sinks."
puts "Where a register drives a single gate besides its scan load, the gate's own sinks are listed as well and held to the same limit."
puts ""
set layout "%-26s %-46s %6s %5s %10s  %s"
puts [format $layout register instance sinks scan "past gate" result]
foreach row $rows {
  puts [format $layout {*}$row]
}
puts ""
puts "Clone placement: each clone must lie inside the box of its own lane's datapath registers."
puts [format "%4s %-20s %8s %8s %14s %14s  %s" lane clone "x um" "y um" "to acc um" "to sinks um" result]
foreach row $clone_rows {
  lassign $row lane clone x y to_centroid to_sinks result
  puts [format "%4d %-20s %8.1f %8.1f %14.1f %14s  %s" $lane $clone $x $y $to_centroid $to_sinks $result]
}
puts ""
puts "Lane boxes of the datapath registers and accumulator centroids"
puts [format "%4s %30s %16s" lane "box um" "acc centroid um"]
foreach lane [lsort -integer [dict keys $lane_boxes]] {
  lassign [dict get $lane_boxes $lane] x0 y0 x1 y1
  set centroid -
  if {[dict exists $lane_sums $lane]} {
    lassign [dict get $lane_sums $lane] flops sum_x sum_y
    set centroid [format "%.1f %.1f" [expr {$sum_x / $flops}] [expr {$sum_y / $flops}]]
  }
  puts [format "%4d %30s %16s" $lane [format "%.1f %.1f to %.1f %.1f" $x0 $y0 $x1 $y1] $centroid]
}
puts ""
puts "Results"
set most 0
foreach row $rows {
  set count [lindex $row 2]
  if {[string is integer -strict $count] && $count > $most} {
    set most $count
  }
}
set farthest 0.0
foreach row $clone_rows {
  set farthest [expr {max($farthest, [lindex $row 4])}]
}
set figures [dict create \
  lane_fanout "[llength $rows] roots and clones, $most sinks at most (limit $max_sinks)" \
  clone_placement [format "%d clones inside their lanes, %.1f um at most from the accumulator centroid" [llength $clone_rows] $farthest]]
dict for {name text} $figures {
  if {[dict exists $groups $name]} {
    set messages [dict get $groups $name]
    set more [expr {[llength $messages] > 1 ? " and [expr {[llength $messages] - 1}] more" : ""}]
    puts "FAIL $name [lindex $messages 0]$more"
  } else {
    puts "PASS $name $text"
  }
}
utl::teeFileEnd
puts "Wrote $report"

if {[llength $failures] > 0} {
  exit 1
}
