# Willet-CDE timing ECO on the routed database

source flow/settings.tcl
source flow/eco_route.tcl
load_stage detail_route {slow fast} propagated $out/detail_route.spef
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Time the routed design on extracted parasitics
report_eco_slack "Routed func"
set before [eco_snapshot]

# Add the shift mode's hold buffers
# flow/eco_shift_plan.tcl repaired shift-mode hold on this database and its extraction
# in a session of its own. Its buffers drive scan inputs alone; the functional mode times
# those inputs too, so the buffers go in first and the functional repair below sees them.
global_route -start_incremental
set plan [open $out/eco_shift_buffers.tcl]
set count [regexp -all -line {^eco_shift_buffer } [read $plan]]
close $plan
source $out/eco_shift_buffers.tcl
puts "ECO shift-mode hold buffers: $count"
report_eco_slack "Shift buffers func"

# Repair setup and hold in the functional mode
# Setup is repaired by sizing, Vt and pin swaps alone. Rebuffering builds its trees from
# global routes, which the routed database holds only in part, and stopped with RSZ-0074.
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Find the nets whose wire ends on one of their pins exactly on a gcell line
# The detailed router works in windows whose edges lie on gcell lines and shift from one
# iteration to the next, and a wire that crosses a window's edge is cut there. A net that
# the full route left with such a cut end lying on its pin, away from the pin's access
# points, stops an incremental route: the window on that side of the line takes the pin as
# a terminal of the wire but finds none of its access points inside itself (DRT-1231).
# Both of F08's stops were such ends, at x = 64.980 and 128.820 um on gcell lines 114 and
# 226 (record eco-incremental, run Q03); F08's routed database had 96 such nets. Their
# wires are destroyed with the touched nets', so the router takes them from the guides to
# their access points.
proc eco_edge_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [lsort -integer -unique [$grid getGridX]]
  set ys [lsort -integer -unique [$grid getGridY]]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    $paths begin $wire
    set found 0
    while {!$found && [$paths getNextPath $path]} {
      set ends [list [$path cget -point]]
      while {[$paths getNextShape $shape]} {
        if {![[$shape cget -shape] isVia]} {
          lappend ends [$shape cget -point]
        }
      }
      foreach end $ends {
        set x [$end getX]
        set y [$end getY]
        if {[lsearch -sorted -integer $xs $x] < 0 && [lsearch -sorted -integer $ys $y] < 0} {
          continue
        }
        foreach pin $pins {
          lassign $pin x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
    }
    if {$found} {
      dict set nets [$net getName] $net
    }
  }
  puts "ECO nets with a wire end on a pin at a gcell line: [dict size $nets]"
  return $nets
}

# Legalize and route the touched nets, and the nets with a cut end on a pin
eco_legalize $before
set nets {}
foreach net [eco_touched_nets $before] {
  dict set nets [$net getName] $net
}
set nets [dict values [dict merge $nets [eco_edge_nets]]]
global_connect
global_route -end_incremental
eco_route $nets $out/eco_drc.rpt

save_stage eco
eco_extract eco
report_eco_slack "Rerouted func"
