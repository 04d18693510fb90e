# Willet-CDE incremental ECO routing

# Print setup and hold of each corner
proc report_eco_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    puts [format "%s %s: setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
  }
}

# Note every cell's master, place and nets
proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [pin_nets $inst]]
  }
  return $cells
}

proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $nets
}

# Name a cell's footprint without its Vt
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# Legalize the new and resized cells alone
# Every other placed cell is locked, so legalization moves no cell that keeps its wiring.
# A Vt swap keeps the outline and pins, so such a cell stays with its wires.
proc eco_legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [footprint [lindex [dict get $before $name] 0]] ne [footprint [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Insert one shift-mode hold buffer of the plan that flow/eco_shift_plan.tcl wrote
# The buffer takes its input from the net and drives the loads, each a cell and pin or a
# port, which are moved off that net. The ECO's legalization then places it.
proc eco_shift_buffer {master net_name loads x y name out_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set cell [[ord::get_db] findMaster $master]
  if {$net eq "NULL" || $cell eq "NULL" || [$block findInst $name] ne "NULL" || [$block findNet $out_name] ne "NULL"} {
    error "shift plan: cannot insert $name ($master) on $net_name"
  }
  set moved {}
  foreach load $loads {
    lassign $load cell_name pin
    if {$cell_name eq ""} {
      set term [$block findBTerm $pin]
    } else {
      set inst [$block findInst $cell_name]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    }
    if {$term eq "NULL" || [$term getNet] ne $net} {
      error "shift plan: load $cell_name/$pin of $name is not on $net_name"
    }
    lappend moved $term
  }
  set inst [odb::dbInst_create $block $cell $name]
  set out [odb::dbNet_create $block $out_name]
  $out setSigType SIGNAL
  foreach term $moved {
    $term disconnect
    $term connect $out
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Find the nets of every new, resized, moved or reconnected cell
# A pin swap leaves the cell in place but hands its wires to other pins.
proc eco_touched_nets {before} {
  set cells 0
  set swaps 0
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old x y orient pins
      if {$old ne $master && [footprint $old] eq [footprint $master]} {
        incr swaps
      }
      if {[footprint $old] eq [footprint $master] && [list $x $y $orient $pins] eq [list {*}[$inst getLocation] [$inst getOrient] [pin_nets $inst]]} {
        continue
      }
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "ECO cells new, resized, moved or reconnected: $cells, Vt swaps in place: $swaps, nets touched: [dict size $nets]"
  return [dict values $nets]
}

# Route the touched nets again and nothing else
# The router routes every net without a wire from the guides that the incremental global
# route has updated. That count is read from the database, because the resizer's Vt and
# pin swaps, made with the incremental global route open, also remove their nets' wires.
proc eco_route {nets drc_report} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  puts "ECO nets rerouted: $open"
  set start [clock seconds]

  # Route again after a pin without access point
  # In F08 the router stopped in its 2nd iteration with DRT-1231 on a flop's D pin, although
  # pin access had found a point on every pin. The router writes nothing back before it
  # stops, so the wires of every net on that cell are destroyed too and it starts again.
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -save_guide_updates -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt == 3 || [llength $pins] == 0} {
      error "the ECO route stopped: $message"
    }
    foreach {match pin} $pins {
      set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "no cell for $pin"
      }
      set destroyed 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
      puts "ECO route attempt $attempt stopped on $pin: wires of $destroyed more nets on [$inst getName] destroyed"
    }
  }
  puts "ECO detailed route: [expr {[clock seconds] - $start}] s"
  if {![design_is_routed]} {
    error "the ECO left unrouted nets"
  }
}

# Time the routed database on its own extraction
# The database is saved first, since extraction drops the router's patches.
proc eco_extract {stage} {
  global platform out
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$stage.spef
  }
}
