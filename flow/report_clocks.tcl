# Willet-CDE clock insertion and skew

source flow/settings.tcl
set database $out/final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {$corner ni {SS FF}} {
  error "CORNER must be SS or FF, not $corner"
}
set spef [file rootname $database]_$corner.spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
set report build/reports/clocks_$corner.txt
if {[info exists ::env(REPORT)]} {
  set report $::env(REPORT)
}
if {![info exists ::env(THREADS)]} {
  set threads 2
}

set failures {}
proc fail {name message} {
  global failures
  puts "FAIL $name $message"
  lappend failures [list $name $message]
}

# Stop on a missing input, since no figure can stand without it
proc stop {message} {
  puts "FAIL clock_report $message"
  exit 1
}

# Read one corner with its own parasitics
# Each corner gets a session of its own, because with both loaded the arrivals mix.
if {![file exists $database]} {
  stop "no database $database"
}
if {![file exists $spef]} {
  stop "no SPEF $spef for the $corner corner"
}
set out [file dirname $report]
file mkdir $out
puts "Reading $database at $corner"
read_views [expr {$corner eq "SS" ? "slow" : "fast"}]
read_db $database
set block [ord::get_db_block]
source flow/read_parasitics.tcl
if {[catch {read_parasitics $spef} message]} {
  stop $message
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# Follow clock nets through buffers and inverters
proc buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc clock_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} {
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

# Flat names keep the hierarchy with escaped brackets, which the report leaves out
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Read the late rising arrival at a clock pin, with the derates applied
proc arrival {iterm} {
  set value [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e5} {
    return ""
  }
  return $value
}

proc summary {values} {
  set count [llength $values]
  if {$count == 0} {
    return {}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low [expr {$sum / $count}] $high [expr {$high - $low}]]
}

# Sort the clock sinks of each port
# A sink is a flop, a macro or a root clock gate, whose own sinks are gathered behind it.
set clocks {clk pclk}
set expected_macros {clk 6 pclk 0}
set seen [dict create]
foreach clock $clocks {
  puts "Tracing the $clock tree"
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no $clock port net"
  }
  set flops($clock) {}
  set macros($clock) {}
  set gates($clock) {}
  foreach iterm [clock_loads [$bterm getNet]] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros($clock) $iterm
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      set behind {}
      foreach load [clock_loads [[$inst findITerm GCLK] getNet]] {
        if {[[$load getMTerm] getName] eq "CLK" && ![[[$load getInst] getMaster] isBlock]} {
          lappend behind $load
        } else {
          fail clock_tree "[pin_name $load] hangs behind the root gate [$inst getName]"
        }
      }
      lappend gates($clock) [list $iterm $behind]
      lappend flops($clock) {*}$behind
    } elseif {[$master findMTerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops($clock) $iterm
    } else {
      fail clock_tree "[pin_name $iterm] is a clock load of no known kind"
    }
  }
  foreach iterm $flops($clock) {
    dict set seen [$iterm getInst] $clock
  }
  if {[llength $macros($clock)] != [dict get $expected_macros $clock]} {
    fail clock_tree "$clock reaches [llength $macros($clock)] SRAM clock pins, not [dict get $expected_macros $clock]"
  }
  puts "Found [llength $flops($clock)] flops, [llength $gates($clock)] root gates and [llength $macros($clock)] SRAM clock pins on $clock"
}

# Every flop must hang on one of the two trees
set orphans {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  if {![dict exists $seen $inst]} {
    lappend orphans [$inst getName]
  }
}
if {[llength $orphans] > 0} {
  fail clock_tree "[llength $orphans] flops on neither tree, such as [join [lrange $orphans 0 2] {, }]"
}

# Find the registers that a net reaches, or that reach it, through logic
# Flops and clock gates end a trace, and scan inputs are not followed, since scan_en is
# held 0 in the functional mode.
proc stops {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc registers_after {nets} {
  set found [dict create]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[stops $inst]} {
        if {[[$iterm getMTerm] getName] ni {CLK SI SE}} {
          dict set found $inst 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc registers_before {nets} {
  set found [dict create]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[stops $inst]} {
        dict set found $inst 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getSigType] ni {POWER GROUND}} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $found
}

proc port_nets {patterns} {
  global block
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  return $nets
}

proc among {iterms found} {
  set chosen {}
  foreach iterm $iterms {
    if {[dict exists $found [$iterm getInst]]} {
      lappend chosen $iterm
    }
  }
  return $chosen
}

# Find the port registers of each clock
# Scan ports are cut in the functional mode, so they are left out.
set port_patterns {
  clk  {{snap_i* snap_q* snap_valid snap_start res_ready} {res_data* res_valid}}
  pclk {{apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} {apb_prdata* apb_pready apb_pslverr irq}}
}
foreach clock $clocks {
  puts "Finding the port registers of $clock"
  lassign [dict get $port_patterns $clock] inputs outputs
  set input_nets [port_nets $inputs]
  set output_nets [port_nets $outputs]
  if {[llength $input_nets] == 0 || [llength $output_nets] == 0} {
    fail clock_tree "$clock has [llength $input_nets] input and [llength $output_nets] output port nets"
  }
  set found [registers_after $input_nets]
  dict for {inst flag} [registers_before $output_nets] {
    dict set found $inst 1
  }
  set port_flops($clock) [among $flops($clock) $found]
  if {[llength $port_flops($clock)] == 0} {
    fail clock_tree "no port registers found on $clock"
  }
}

# Read the arrivals
set unclocked {}
proc arrivals {iterms} {
  global unclocked
  set values {}
  foreach iterm $iterms {
    set value [arrival $iterm]
    if {$value eq ""} {
      lappend unclocked [pin_name $iterm]
    } else {
      lappend values $value
    }
  }
  return $values
}

set rows {}
set figures {}
foreach clock $clocks {
  puts "Reading the arrivals on $clock"
  foreach {group members} [list registers $flops($clock) sram_pins $macros($clock) port_registers $port_flops($clock)] {
    set stats [summary [arrivals $members]]
    lappend rows [list $clock $group $stats]
    if {[llength $members] > 0} {
      lappend figures [list $clock $group $stats]
    }
  }
}
if {[llength $unclocked] > 0} {
  fail clock_tree "[llength $unclocked] clock pins see no propagated clock, such as [join [lrange $unclocked 0 2] {, }]"
}

# Time each root gate and its registers
set gate_rows {}
foreach clock $clocks {
  foreach entry $gates($clock) {
    lassign $entry iterm behind
    lappend gate_rows [list $clock [plain [[$iterm getInst] getName]] [arrival $iterm] [summary [arrivals $behind]]]
  }
}
set gate_rows [lsort -index 1 -dictionary $gate_rows]

# Set each macro against the registers that it talks to
# The launching registers drive its inputs and the capturing ones take its read data.
set macro_rows {}
foreach iterm $macros(clk) {
  set inst [$iterm getInst]
  set name [plain [$inst getName]]
  puts "Finding the registers of $name"
  set inputs {}
  set outputs {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getName] eq "clk" || [$pin getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$pin getIoType] eq "INPUT"} {
      lappend inputs [$pin getNet]
    } elseif {[$pin getIoType] eq "OUTPUT"} {
      lappend outputs [$pin getNet]
    }
  }
  set launchers [among $flops(clk) [registers_before $inputs]]
  set capturers [among $flops(clk) [registers_after $outputs]]
  if {[llength $launchers] == 0 || [llength $capturers] == 0} {
    fail clock_tree "$name has [llength $launchers] launching and [llength $capturers] capturing registers"
  }
  lappend macro_rows [list $name [arrival $iterm] [summary [arrivals $launchers]] [summary [arrivals $capturers]]]
}

# Write the report
proc stats_text {stats} {
  if {[llength $stats] == 0} {
    return [format "%6s %8s %8s %8s %8s" 0 - - - -]
  }
  lassign $stats count low mean high skew
  return [format "%6d %8.1f %8.1f %8.1f %8.1f" $count $low $mean $high $skew]
}

utl::teeFileBegin $report
puts "Clock insertion and skew of $database at $corner"
puts "Parasitics from $spef, functional constraints, propagated clocks."
puts "Insertion is the late arrival of the rising clock edge at the pin, with the 5% derate and the macros' 10%, in ps. Skew is the spread of that arrival over the group."
puts "The plan sets no limit on these figures."
puts ""
set layout "%-5s %-16s %6s %8s %8s %8s %8s"
puts [format $layout clock group pins min mean max skew]
foreach row $rows {
  lassign $row clock group stats
  puts [format "%-5s %-16s %s" $clock $group [stats_text $stats]]
}
puts ""
puts "Root clock gates: arrival at the gate and at its registers"
puts [format "%-5s %-44s %8s %6s %8s %8s %8s %8s" clock gate "at gate" flops min mean max skew]
foreach row $gate_rows {
  lassign $row clock gate at stats
  puts [format "%-5s %-44s %8s %s" $clock $gate [expr {$at eq "" ? "-" : [format %.1f $at]}] [stats_text $stats]]
}
puts ""
puts "SRAM clock pins against the registers that launch into them and capture from them"
puts [format "%-22s %8s %8s %8s %8s %8s %8s %8s" macro "at pin" launch "mean" "pin-mean" capture "mean" "pin-mean"]
foreach row $macro_rows {
  lassign $row name at launch capture
  set fields [list $name [expr {$at eq "" ? "-" : [format %.1f $at]}]]
  foreach stats [list $launch $capture] {
    if {[llength $stats] == 0 || $at eq ""} {
      lappend fields [llength $stats] - -
    } else {
      lappend fields [lindex $stats 0] [format %.1f [lindex $stats 2]] [format %+.1f [expr {$at - [lindex $stats 2]}]]
    }
  }
  puts [format "%-22s %8s %8s %8s %8s %8s %8s %8s" {*}$fields]
}
puts ""
puts "Results"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL [lindex $failure 0] [lindex $failure 1]"
  }
}
foreach figure $figures {
  lassign $figure clock group stats
  set name clock_${clock}_${group}_$corner
  if {[llength $stats] == 0} {
    puts "FAIL $name no arrivals"
    lappend failures [list $name "no arrivals"]
    continue
  }
  lassign $stats count low mean high skew
  puts [format "PASS %s insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps over %d pins" $name $low $mean $high $skew $count]
}
utl::teeFileEnd
puts "Wrote $report"

if {[llength $failures] > 0} {
  exit 1
}
