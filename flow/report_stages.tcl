# Willet-CDE stage balance and latency

source flow/settings.tcl
set database $out/detail_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set report build/reports/stages.txt
if {[info exists ::env(REPORT)]} {
  set report $::env(REPORT)
}
if {![info exists ::env(THREADS)]} {
  set threads 4
}

# Limits
# The floor is the specification's 60% of the period, and MIN_USE can only raise it.
set min_use 0.60
if {[info exists ::env(MIN_USE)]} {
  if {![string is double -strict $::env(MIN_USE)] || $::env(MIN_USE) < $min_use} {
    error "MIN_USE must be a fraction of at least $min_use"
  }
  set min_use $::env(MIN_USE)
}
set read_latency_limit 8
set score_latency_limit 6
set read_latency_planned 3
set score_latency_planned 2

# Count the lanes in the RTL
set file [open rtl/cde.sv]
set found [regexp {parameter\s+int\s+LANES\s*=\s*(\d+)} [read $file] -> lane_count]
close $file
if {!$found} {
  error "no LANES parameter in rtl/cde.sv"
}

set spef ""
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}

set failures {}
set groups {}
set group stage_use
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
if {$spef ne "" && ![file exists $spef]} {
  error "no SPEF $spef"
}
set out [file dirname $report]
file mkdir $out
puts "Reading $database"
read_views
read_db $database
set block [ord::get_db_block]

# Tell a routed database and a built clock tree
# A routed database is timed only with its extracted parasitics, never with estimates.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tree 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm getIoType] eq "INPUT" && ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
    set tree 0
  }
}
if {$routed && $spef eq ""} {
  error "$database is routed, so it needs its SPEF (SPEF=...)"
}

# Read the parasitics, then the constraints on the built tree
if {$spef ne ""} {
  source flow/read_parasitics.tcl
  read_parasitics $spef
  set parasitics "parasitics from $spef"
} else {
  source $platform/setRC.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
if {$tree} {
  set ::clock_tree_built 1
}
read_constraints func
if {$tree} {
  set_propagated_clock [all_clocks]
  set clocks "propagated clocks"
} else {
  set clocks "ideal clocks"
}
if {$spef eq ""} {
  estimate_parasitics -placement
}

# Find the registers by name
# Flat names keep the hierarchy with escaped brackets, so they are matched without the escapes.
proc plain {name} {
  return [string map {\\ {}} $name]
}

array set sequential {}
proc sequential {inst} {
  global sequential
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists sequential($name)]} {
    set sequential($name) [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
  }
  return $sequential($name)
}

set lane_registers [dict create]
set read_address {}
set bank_macros {}
foreach inst [$block getInsts] {
  if {![sequential $inst]} {
    continue
  }
  set name [plain [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.([a-z0-9_]+)(\[\d+\])?\$} $name -> lane register]} {
    dict lappend lane_registers [list $lane $register] $inst
  } elseif {[regexp {^u_bank_read\.read_addr(\[\d+\])?\$} $name]} {
    lappend read_address $inst
  } elseif {[regexp {^u_bank_[ab][01]\.} $name] && [[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend bank_macros $inst
  }
}

proc registers {lane names} {
  global lane_registers
  set insts {}
  foreach name $names {
    if {[dict exists $lane_registers [list $lane $name]]} {
      lappend insts {*}[dict get $lane_registers [list $lane $name]]
    }
  }
  return $insts
}

set lanes {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend lanes $lane
}
puts "Found [llength $read_address] read address flops and [llength $bank_macros] bank macros for $lane_count lanes"
if {[llength $read_address] == 0} {
  fail "no read address register (u_bank_read.read_addr)"
}
if {[llength $bank_macros] != 4} {
  fail "[llength $bank_macros] bank macros, not 4"
}

# Stages by edge
set stages {
  E2   read-data           exempt  {x_real x_imag coef_real coef_imag}
  E3   multiply-accumulate checked {acc_real acc_imag}
  E3+1 {scoring stage 1}   checked {real_sum_row real_carry_row imag_sum_row imag_carry_row}
  E3+2 {scoring stage 2}   checked {peak sum}
}

# Time the longest path into a set of pins
# A path is its arrival less the launching clock's arrival at its register, with the
# capturing setup added. Path ends are read at once, because the next timing query frees
# them, and the launching clock pins are timed after that.
set period [expr {1e12 * [[get_clocks clk] period]}]
set launch_edge [expr {1e12 * [lindex [[get_clocks clk] waveform] 0]}]
set uncertainty ""
# Ideal clocks launch at the edge, while OpenSTA still reports the net delay to the clock pin.
array set launch_arrivals {}
proc launch_arrival {start} {
  global launch_arrivals tree
  if {!$tree} {
    return 0.0
  }
  set inst [file dirname $start]
  if {![info exists launch_arrivals($inst)]} {
    set pattern [string map {[ \\[ ] \\]} $inst]
    set pins [concat [get_pins -quiet $pattern/CLK] [get_pins -quiet $pattern/clk]]
    if {[llength $pins] != 1} {
      error "no clock pin on the launching register $inst"
    }
    set value [get_property [lindex $pins 0] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e5} {
      error "no clock arrival at the launching register $inst"
    }
    set launch_arrivals($inst) $value
  }
  return $launch_arrivals($inst)
}

proc longest {from to} {
  global period launch_edge uncertainty
  set options [list -to $to -path_delay max -group_path_count [llength $to] -endpoint_path_count 1]
  if {[llength $from] > 0} {
    lappend options -from $from
  }
  set records {}
  foreach end [find_timing_paths {*}$options] {
    if {![$end is_check]} {
      continue
    }
    set arrival [expr {1e12 * [$end data_arrival_time]}]
    set required [expr {1e12 * [$end data_required_time]}]
    set setup [expr {1e12 * [$end margin]}]
    set slack [expr {1e12 * [$end slack]}]
    set target [expr {1e12 * [$end target_clk_delay]}]
    set endpoint [get_full_name [get_property $end endpoint]]
    foreach value [list $arrival $required $setup $slack $target] {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "unparsed timing of the path to $endpoint"
      }
    }
    lappend records [list $arrival $required $setup $slack $target [get_full_name [get_property $end startpoint]] $endpoint]
  }
  set worst {}
  set timed {}
  foreach record $records {
    lassign $record arrival required setup slack target start endpoint
    lappend timed $endpoint
    set path [expr {$arrival - $launch_edge - [launch_arrival $start] + $setup}]
    set applied [expr {$launch_edge + $period + $target - $setup - $required}]
    if {$uncertainty eq "" || $applied > $uncertainty} {
      set uncertainty $applied
    }
    if {$worst eq "" || $path > [lindex $worst 0]} {
      set worst [list $path $arrival $slack $start $endpoint]
    }
  }
  return [list $timed $worst]
}

proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc short {name} {
  regsub {^g_lane\[\d+\]\.u_lane\.} $name {} name
  regsub {\$_[A-Z0-9_]+_} $name {} name
  return $name
}

set rows {}
set counts [dict create]

# Time the address stage
puts "Timing the address stage"
set address_pins {}
foreach macro $bank_macros {
  lappend address_pins {*}[get_pins "[$macro getName]/addr_in*"] [get_pins "[$macro getName]/ce_in"]
}
set launch_pins [lmap inst $read_address {get_pins "[$inst getName]/CLK"}]
set worst {}
if {[llength $address_pins] > 0 && [llength $launch_pins] > 0} {
  lassign [longest $launch_pins $address_pins] timed worst
}
if {[llength $worst] == 0} {
  fail "no path from the read address register to the bank macros' address pins"
  lappend rows [list E1 address - [llength $address_pins] - {} "FAIL no path"]
} else {
  lappend rows [list E1 address - [llength $address_pins] - $worst exempt]
}

# Time the lane stages
foreach lane $lanes {
  puts "Timing the stages of lane $lane"
  foreach {edge stage kind names} $stages {
    set insts [registers $lane $names]
    dict set counts $edge $lane [llength $insts]
    if {[llength $insts] == 0} {
      fail "lane $lane has no registers of $stage ([join $names {, }])"
      lappend rows [list $edge $stage $lane 0 0 {} "FAIL no registers"]
      continue
    }
    lassign [longest {} [lmap inst $insts {get_pins "[$inst getName]/D"}]] timed worst

    # Set aside registers that a tie cell holds, since they have no path
    set untimed {}
    set constant 0
    foreach inst $insts {
      if {"[plain [$inst getName]]/D" in $timed} {
        continue
      }
      if {[tied [[$inst findITerm D] getNet]]} {
        incr constant
      } else {
        lappend untimed [short [plain [$inst getName]]]
      }
    }
    if {[llength $untimed] > 0 || [llength $worst] == 0} {
      fail "lane $lane $stage has no timed path to [join $untimed {, }]"
      lappend rows [list $edge $stage $lane [llength $insts] $constant $worst "FAIL untimed"]
      continue
    }

    lassign $worst path arrival slack
    set result pass
    if {$kind eq "exempt"} {
      set result exempt
    } elseif {$path < $min_use * $period} {
      set result [format "FAIL under %.1f ps" [expr {$min_use * $period}]]
    } elseif {$slack < 0 || (!$tree && $path > $period - $uncertainty)} {
      set result [expr {$tree ? "FAIL setup" : [format "FAIL over %.1f ps" [expr {$period - $uncertainty}]]}]
    }
    if {[string match FAIL* $result]} {
      fail [format "lane %d %s path %.1f ps (%s), slack %.1f ps" $lane $stage $path [string range $result 5 end] $slack]
    }
    lappend rows [list $edge $stage $lane [llength $insts] $constant $worst $result]
  }
}

if {$uncertainty eq ""} {
  error "no stage has a timed path"
}

# Hold every lane to the same register counts
dict for {edge by_lane} $counts {
  set sizes [lsort -unique -integer [dict values $by_lane]]
  if {[llength $sizes] > 1} {
    fail "stage $edge has [join $sizes { or }] registers, not the same number in every lane"
  }
}

# Trace register depths through the fan-in cones
# A macro counts as a register, since it samples its address at one edge and gives
# its read data after the next. Clock, scan and clock gate pins are not followed.
proc fanin_registers {insts} {
  set found [dict create]
  set seen [dict create]
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK clk SE SI}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[sequential $driver]} {
        dict set found $driver 1
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

proc depth {targets origins limit} {
  if {[llength $targets] == 0 || [llength $origins] == 0} {
    return none
  }
  set visited [dict create]
  foreach inst $targets {
    dict set visited $inst 1
  }
  set level $targets
  for {set edges 1} {$edges <= $limit} {incr edges} {
    set next {}
    foreach inst [fanin_registers $level] {
      if {![dict exists $visited $inst]} {
        dict set visited $inst 1
        lappend next $inst
      }
    }
    foreach inst $origins {
      if {[dict exists $visited $inst]} {
        return $edges
      }
    }
    if {[llength $next] == 0} {
      return none
    }
    set level $next
  }
  return none
}

set latencies [dict create]
foreach lane $lanes {
  puts "Tracing the latencies of lane $lane"
  set accumulators [registers $lane {acc_real acc_imag}]
  foreach name {acc_real acc_imag} {
    dict set latencies $lane $name [depth [registers $lane $name] $read_address $read_latency_limit]
  }
  foreach name {peak sum} {
    dict set latencies $lane $name [depth [registers $lane $name] $accumulators $score_latency_limit]
  }
}

# Check the latencies
set latency_figures {}
foreach {group pipeline names limit planned} [list \
  read_latency "read address to accumulator" {acc_real acc_imag} $read_latency_limit $read_latency_planned \
  score_latency "accumulator to score registers" {peak sum} $score_latency_limit $score_latency_planned] {
  set seen {}
  foreach lane $lanes {
    foreach name $names {
      set edges [dict get $latencies $lane $name]
      lappend seen $edges
      if {$edges eq "none"} {
        fail "lane $lane has no $pipeline path of $limit edges or fewer into $name"
      } elseif {$edges != $planned} {
        fail "lane $lane $pipeline is $edges edges into $name, where the plan has $planned"
      }
    }
  }
  if {[llength [lsort -unique $seen]] > 1} {
    fail "$pipeline differs between lanes ([join [lsort -unique $seen] {, }] edges)"
  }
  dict set latency_figures $group "[join [lsort -unique $seen] { or }] edges in every lane (at most $limit)"
}

# Find the range of use over the checked stages
set lowest ""
set highest ""
foreach row $rows {
  lassign $row edge stage lane ends tied worst result
  if {$result eq "exempt" || [llength $worst] == 0} {
    continue
  }
  set use [expr {100 * [lindex $worst 0] / $period}]
  if {$lowest eq "" || $use < $lowest} {
    set lowest $use
  }
  if {$highest eq "" || $use > $highest} {
    set highest $use
  }
}

# Write the report
utl::teeFileBegin $report
puts "Stage balance and latency of $database"
puts [format "Slow corner (SS), functional constraints, %s, %s, period %.1f ps, setup uncertainty %.1f ps" $clocks $parasitics $period $uncertainty]
puts "A stage's path is the arrival of its longest path less the launching clock's arrival at its register, plus the capturing setup."
if {$tree} {
  puts [format "It must be at least %.1f ps (%.0f%%) and meet setup, since the capturing clock's own arrival counts on the built tree." \
    [expr {$min_use * $period}] [expr {100 * $min_use}]]
} else {
  puts [format "It must lie between %.1f ps (%.0f%%) and %.1f ps." [expr {$min_use * $period}] [expr {100 * $min_use}] [expr {$period - $uncertainty}]]
}
puts "Registers held by a tie cell have no path and are listed as tied."
puts ""
set layout "%-5s %-20s %4s %5s %4s %8s %7s %7s %7s  %-52s %s"
puts [format $layout edge stage lane ends tied "path ps" use "arr ps" "slack" "longest path" result]
foreach row $rows {
  lassign $row edge stage lane ends tied worst result
  if {[llength $worst] == 0} {
    puts [format $layout $edge $stage $lane $ends $tied - - - - - $result]
    continue
  }
  lassign $worst path arrival slack start end
  puts [format $layout $edge $stage $lane $ends $tied [format %.1f $path] [format %.1f%% [expr {100 * $path / $period}]] \
    [format %.1f $arrival] [format %.1f $slack] "[short $start] -> [short $end]" $result]
}
puts ""
puts "Latency in register edges, traced through the fan-in cones"
puts [format "%4s %24s %24s %14s %14s" lane "read address to acc_real" "read address to acc_imag" "acc to peak" "acc to sum"]
foreach lane $lanes {
  puts [format "%4d %24s %24s %14s %14s" $lane {*}[lmap name {acc_real acc_imag peak sum} {dict get $latencies $lane $name}]]
}
puts "The specification allows $read_latency_limit edges from read address to accumulator, equal in every lane, and $score_latency_limit from accumulator to score registers."
puts "The plan has $read_latency_planned and $score_latency_planned."
puts ""
puts "Results"
set figures [dict create stage_use "no checked stage timed"]
if {$lowest ne ""} {
  dict set figures stage_use [format "%.1f%% to %.1f%% of the period (%.0f%% to 100%%)" $lowest $highest [expr {100 * $min_use}]]
}
set figures [dict merge $figures $latency_figures]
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
