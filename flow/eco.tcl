# Willet-CDE timing ECO on the routed database

source flow/settings.tcl
load_stage detail_route {slow fast} propagated $out/detail_route.spef
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Time the routed design on extracted parasitics
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "Routed setup %.1f ps, hold %.1f ps" [expr {1e12 * $setup_before}] [expr {1e12 * $hold_before}]]

# Note every cell before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair the last violations under incremental routing
# Setup is repaired by sizing, Vt and pin swaps alone. Rebuffering builds its trees from
# global routes, which the routed database holds only in part, and stopped with RSZ-0074.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Legalize the new and resized cells alone
# A swap to another Vt keeps the cell's footprint and pins, so such a cell stays where it
# is with its wiring, and only new cells and cells of another size move. Every other cell
# is locked, so the routed wiring around it stays valid.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set changed {}
set locked {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name] || [footprint [lindex [dict get $before $name] 0]] ne [footprint $master]} {
    lappend changed $inst
    continue
  }
  if {[lindex [dict get $before $name] 0] ne $master} {
    incr swapped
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

# Count the nets that a new, resized or moved cell touches
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set changed [lsort -unique $changed]
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
puts "ECO cells new, resized or moved: [llength $changed], Vt swaps in place: $swapped, nets touched: [dict size $nets]"
global_connect
global_route -end_incremental

# Route every net again on its guides
# Routing only the touched nets stopped three times with DRT-1231 on a flop's D pin that
# no edit had reached, so every wire is destroyed and the router starts afresh from the
# guides, as the first detailed route did.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Wires destroyed: $destroyed"
detailed_route -output_drc $out/eco_drc.rpt -save_guide_updates -verbose 1
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}

save_stage eco
