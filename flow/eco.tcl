# Willet-CDE timing ECO on the routed database

source flow/settings.tcl
load_stage detail_route {slow fast} propagated
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Time the routed design on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_routed.spef
}
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "Routed setup %.1f ps, hold %.1f ps" [expr {1e12 * $setup_before}] [expr {1e12 * $hold_before}]]

# Note every cell before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Give every tie load a tie cell of its own
# Synthesis shares one tie cell across the lanes and the score table, and its net breaks
# the slew limit at the far loads.
global_route -start_incremental
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {![string match TIE* $master]} {
    continue
  }
  set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
  set port [expr {[string match TIELO* $master] ? "L" : "H"}]
  repair_tie_fanout -separation 1 $library/$master/$port
}

# Repair the last violations
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Legalize the new and resized cells alone
# Every other cell is locked, so the routed wiring around it stays valid.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net that a changed or moved cell touches
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  }
}
set nets {}
foreach inst [lsort -unique $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO cells changed: [llength [lsort -unique $changed]], nets rerouted: [dict size $nets]"
global_connect
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $out/eco_drc.rpt -save_guide_updates -verbose 1
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}

save_stage eco
