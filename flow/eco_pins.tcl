# Willet-CDE pin approach ECO on the rerouted database

source flow/settings.tcl
source flow/eco_route.tcl
load_stage eco_skew {slow fast} propagated $out/eco_skew.spef
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
report_eco_slack "Skewed func"

# Clear the tracks beside each signal pin near the die edge
# The abstract obstructs every block shape grown by its spacing rule, so another net's wire
# on a track next to a pin closes the pin's opening, and the top-level router then finds no
# access point on it (DRT-0073 on snap_q[16] in the trial of run F17). The tracks beside
# each pin are obstructed for 0.3 um from the edge, a wire's width at one pitch from the
# pin, while the nets that use them are routed again, and the obstructions are removed
# before the database is saved.
set depth [ord::microns_to_dbu 0.3]
set die [$block getDieArea]
set zones {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      set width [$layer getWidth]
      set net_name [[$bterm getNet] getName]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x0 <= [$die xMin] || $x1 >= [$die xMax]} {
        set left [expr {$x0 <= [$die xMin] ? [$die xMin] : [$die xMax] - $depth}]
        set right [expr {$left + $depth}]
        lappend zones [list [$layer getName] $net_name $left [expr {$y1 + $pitch - $width}] $right [expr {$y1 + $pitch}]]
        lappend zones [list [$layer getName] $net_name $left [expr {$y0 - $pitch}] $right [expr {$y0 - $pitch + $width}]]
      } else {
        set bottom [expr {$y0 <= [$die yMin] ? [$die yMin] : [$die yMax] - $depth}]
        set top [expr {$bottom + $depth}]
        lappend zones [list [$layer getName] $net_name [expr {$x1 + $pitch - $width}] $bottom [expr {$x1 + $pitch}] $top]
        lappend zones [list [$layer getName] $net_name [expr {$x0 - $pitch}] $bottom [expr {$x0 - $pitch + $width}] $top]
      }
    }
  }
}

# Find the nets with a wire or via shape in a zone
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set nets {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set west [expr {[$die xMin] + $depth}]
set east [expr {[$die xMax] - $depth}]
set south [expr {[$die yMin] + $depth}]
set north [expr {[$die yMax] - $depth}]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  set found 0
  $paths begin $wire
  while {!$found && [$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      set box [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
      if {[lindex $box 0] > $west && [lindex $box 2] < $east && [lindex $box 1] > $south && [lindex $box 3] < $north} {
        continue
      }
      if {[$item isVia]} {
        set via [$item getTechVia]
        set layers [expr {$via eq "NULL" ? {} : [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
      } else {
        set layers [list [[$item getTechLayer] getName]]
      }
      foreach zone $zones {
        lassign $zone layer owner zx0 zy0 zx1 zy1
        if {$owner ne $name && $layer in $layers && [overlaps $box [list $zx0 $zy0 $zx1 $zy1]]} {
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
    dict set nets $name $net
  }
}
puts "Pin zones: [llength $zones], nets in them: [dict size $nets]"
foreach name [dict keys $nets] {
  puts "  $name"
}

# Route those nets again around the zones
set blockages {}
foreach zone $zones {
  lassign $zone layer owner zx0 zy0 zx1 zy1
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $zx0 $zy0 $zx1 $zy1]
}
if {[dict size $nets] > 0} {
  eco_route [dict values $nets] $out/eco_pins_drc.rpt
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

save_stage eco_pins
eco_extract eco_pins
report_eco_slack "Cleared func"
