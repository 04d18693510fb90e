# Faulty copies of a database

set database build/flow/detail_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
if {![info exists ::env(FAULT)]} {
  error "FAULT must name one of merged_clone, moved_clone, short_stage, renamed_stage and open_lane_gate"
}
set fault $::env(FAULT)
set faults build/reports/faults
file mkdir $faults
puts "Making $fault from $database"
read_db $database
set block [ord::get_db_block]

proc find {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "nothing matches $pattern"
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

switch $fault {
  merged_clone {
    # Merge lane 3's clear_imag_low_clone into its clear_real_low_clone, as flat synthesis would
    set kept [find {^g_lane\[3\]\.u_lane\.clear_real_low_clone\$}]
    set merged [find {^g_lane\[3\]\.u_lane\.clear_imag_low_clone\$}]
    set target [output_net $kept]
    foreach iterm [[output_net $merged] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $target
      }
    }
    odb::dbInst_destroy $merged
  }
  moved_clone {
    # Move lane 5's enable_clone to the south-west corner of the core
    set clone [find {^g_lane\[5\]\.u_lane\.enable_clone\$}]
    set core [$block getCoreArea]
    $clone setLocation [$core xMin] [$core yMin]
  }
  short_stage {
    # Feed lane 4's peak and sum registers from their own outputs, so the stage has no logic
    foreach inst [find {^g_lane\[4\]\.u_lane\.(peak|sum)\[\d+\]\$}] {
      set data [$inst findITerm D]
      $data disconnect
      $data connect [output_net $inst]
    }
  }
  renamed_stage {
    # Rename lane 6's accumulators, so its multiply-accumulate stage has no registers
    foreach inst [find {^g_lane\[6\]\.u_lane\.acc_(real|imag)\[\d+\]\$}] {
      $inst rename [string map {.acc_ .spare_} [$inst getName]]
    }
  }
  open_lane_gate {
    # Tie lane 7's clock gate enable to the tie-high net, so its gate never closes
    set gate [find {^g_lane\[7\]\.u_lane\.u_clock_gate\.u_icg$}]
    set high {}
    foreach inst [$block getInsts] {
      if {[string match TIEHI* [[$inst getMaster] getName]]} {
        set high [output_net $inst]
        break
      }
    }
    if {$high eq {}} {
      error "no tie-high cell"
    }
    set enable [$gate findITerm ENA]
    $enable disconnect
    $enable connect $high
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $faults/$fault.odb
puts "Wrote $faults/$fault.odb"

# Write the netlist too, for checks that simulate it
write_verilog $faults/$fault.v
puts "Wrote $faults/$fault.v"
