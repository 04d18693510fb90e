# Willet-CDE useful-skew ECO on the rerouted database

source flow/settings.tcl
source flow/eco_route.tcl
load_stage eco_vt {slow fast} propagated $out/eco.spef
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
report_eco_slack "Swapped func"
set before [eco_snapshot]

# Delay the clock of registers that miss the target
# A setup miss whose path is already in SLVT at the largest size is mended by clocking
# the capture register later through BUFx2 stages, each counted as 20 ps at SS. The
# register's scan input gets as many stages, so that shift-mode hold at it stays as it
# was. The paths that a delayed register launches lose that time, and those that then
# miss are mended the same way in the next round; a register qualifies only while its
# hold keeps 30 ps a stage and 10 ps more. The new nets have no parasitics until the
# route, so the rounds see their pin loads alone.
set skew_target 8
set skew_cell BUFx2_ASAP7_75t_L
set skew_stage_delay 20
set skew_stage_max 30
set skew_spare 10
set skew_max_stages 3
set skew_rounds 10

proc pin_slack {pin check} {
  set slack [get_property $pin slack_$check]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

# Insert a chain of buffers from a net to some of its pins
proc insert_chain {net pins length prefix x y type} {
  global block skew_cell
  set cell [[ord::get_db] findMaster $skew_cell]
  set driver $net
  for {set stage 0} {$stage < $length} {incr stage} {
    set buffer [odb::dbInst_create $block $cell "${prefix}_$stage"]
    set output [odb::dbNet_create $block "${prefix}_${stage}_net"]
    $output setSigType $type
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driver $output
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $driver
  }
}

global_route -start_incremental
set nets {}
set inserted 0
set group 0
for {set round 1} {$round <= $skew_rounds} {incr round} {

  # List the register endpoints under the target
  # Path objects are read out into plain values at once, because the next timing query
  # frees them.
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $skew_target] {
    set end [get_full_name [$path pin]]
    set endpoint [sta::sta_to_db_pin [$path pin]]
    if {$endpoint eq "NULL" || $endpoint eq "" || [[$endpoint getMTerm] getName] ne "D"
        || ![string match SDF* [[[$endpoint getInst] getMaster] getName]]} {
      puts "Skew round $round: $end is no scan register input, left"
      continue
    }
    lappend ends [string range $end 0 end-2] [$endpoint getInst] [expr {1e12 * [$path slack]}]
  }
  if {[llength $ends] == 0} {
    break
  }

  # Keep those whose hold can spare the delay
  set candidates {}
  foreach {name inst slack} $ends {
    set length [expr {int(ceil(($skew_target - $slack) / $skew_stage_delay))}]
    set hold [pin_slack [get_pins $name/D] min]
    if {$length > $skew_max_stages || $hold < $length * $skew_stage_max + $skew_spare} {
      puts [format "Skew round %d: %s at %.1f ps left, %d stages, hold %.1f ps" $round $name $slack $length $hold]
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend candidates [list [$clock_net getName] $length] $inst
    puts [format "Skew round %d: %s at %.1f ps behind %d stages, hold %.1f ps" $round $name $slack $length $hold]
  }
  if {[dict size $candidates] == 0} {
    break
  }

  # Insert the chains at their registers
  dict for {key members} $candidates {
    lassign $key net_name length
    set net [$block findNet $net_name]
    dict set nets $net_name $net
    set x 0
    set y 0
    set clock_pins {}
    foreach inst $members {
      lassign [$inst getLocation] px py
      incr x $px
      incr y $py
      lappend clock_pins [$inst findITerm CLK]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    insert_chain $net $clock_pins $length skew_$group $x $y CLOCK
    incr inserted $length
    set member 0
    foreach inst $members {
      set scan_pin [$inst findITerm SI]
      set scan_net [$scan_pin getNet]
      dict set nets [$scan_net getName] $scan_net
      lassign [$inst getLocation] px py
      insert_chain $scan_net [list $scan_pin] $length skew_${group}_scan_$member $px $py SIGNAL
      incr inserted $length
      incr member
    }
    incr group
  }
  puts [format "Skew round %d: %d chains so far, estimate setup %.1f ps, hold %.1f ps" $round $group \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
puts "Skew buffers: $inserted in $group chains"
if {$inserted == 0} {
  error "no register qualified for a later clock"
}

# Collect the new nets with the nets that lost pins
foreach inst [$block getInsts] {
  if {[string match skew_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}

# Legalize the chains and route their nets alone
eco_legalize $before
puts "Skew nets rerouted: [dict size $nets]"
global_connect
global_route -end_incremental
eco_route [dict values $nets] $out/eco_skew_drc.rpt

save_stage eco_skew
eco_extract eco_skew
report_eco_slack "Skewed func"
