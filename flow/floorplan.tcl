# Willet-CDE floorplan

source flow/settings.tcl
read_views
read_verilog $out/synth.v
link_design $design
read_constraints func
set block [ord::get_db_block]

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a 3:2 core at the starting utilization
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {$row_height * ceil(sqrt($core_area / $core_aspect) / $row_height)}]
set core_width [expr {$site_width * ceil($core_aspect * $core_height / $site_width)}]
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
  puts "Outline frozen at $core_width x $core_height um"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Standard cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "Core %.3f x %.3f um (%.1f um2) at %.1f%% utilization, die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl

# Find each macro by its master and wrapper
proc macro {master wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$wrapper.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place a macro with its pins on M4 tracks, moving it inward from the requested edge
# The kit's macros have their pins on a 0.048 um pitch, so a mirrored macro needs its own offset.
proc place_at {inst x y orientation {side bottom}} {
  global core_margin site_width
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer M4]]
  set origin [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 0]]
  set step [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
  set master [$inst getMaster]
  set height [ord::dbu_to_microns [$master getHeight]]
  set pin [lindex [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
  set pin_y [expr {([ord::dbu_to_microns [$pin yMin]] + [ord::dbu_to_microns [$pin yMax]]) / 2}]
  if {$orientation in {MX R180}} {
    set pin_y [expr {$height - $pin_y}]
  }
  set x [expr {$core_margin + $site_width * round($x / $site_width)}]
  set steps [expr {($core_margin + $y + $pin_y - $origin) / $step}]
  set steps [expr {$side eq "bottom" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  set y [expr {$origin + $steps * $step - $pin_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Placed %s (%s) %s at %.3f %.3f" [$inst getName] [$master getName] \
    [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Banks A and B at the west corners
# The two macros of a bank face each other across its channel, and bank B is
# mirrored about the x axis so that both banks put their read data at the middle strip.
set bank_a0 [macro fakeram_256x64 u_bank_a0]
set bank_a1 [macro fakeram_256x64 u_bank_a1]
set bank_b0 [macro fakeram_256x64 u_bank_b0]
set bank_b1 [macro fakeram_256x64 u_bank_b1]
set bank_width [ord::dbu_to_microns [[$bank_a0 getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[$bank_a0 getMaster] getHeight]]
set east_column [expr {$bank_width + $bank_channel}]
place_at $bank_a0 0 [expr {$core_height - $bank_height}] MY top
place_at $bank_a1 $east_column [expr {$core_height - $bank_height}] R0 top
place_at $bank_b0 0 0 R180
place_at $bank_b1 $east_column 0 MX

# Delay-tap table on the south edge, pins facing its unit to the west
set dtap_table [macro fakeram_32x46 u_dtap_table]
set dtap_x [expr {$site_width * round(0.42 * $core_width / $site_width)}]
place_at $dtap_table $dtap_x 0 R0

# Score table in the north-east corner, pins facing west
set score_table [macro fakeram7_128x64 u_score_table]
set score_width [ord::dbu_to_microns [[$score_table getMaster] getWidth]]
set score_height [ord::dbu_to_microns [[$score_table getMaster] getHeight]]
place_at $score_table [expr {$core_width - $score_width}] [expr {$core_height - $score_height}] R0 top

# Fail on a macro outside the core or on another
set core [$block getCoreArea]
set macros [list $bank_a0 $bank_a1 $bank_b0 $bank_b1 $dtap_table $score_table]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Keep rows clear of the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
