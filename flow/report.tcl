# Willet-CDE placement reports

source flow/settings.tcl
load_stage detail_place
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
set block [ord::get_db_block]
utl::teeFileBegin $out/report.txt

# Note the run
set source [open $out/synth_source.txt]
puts "Placed reports of [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]"
puts [string trim [read $source]]
close $source
puts "Slow corner (SS), ideal clocks, 5% derates and the uncertainty of the functional SDC"
puts ""

# Count cells, Vts and area
set cells 0
set slvt 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "Standard cells      %d (and %d taps)" $cells $taps]
puts [format "SLVT share          %.1f%% (%d cells)" [expr {100.0 * $slvt / $cells}] $slvt]
puts [format "Cell area           %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Core                %.3f x %.3f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "Utilization         %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts ""

# Summarize slack
# OpenSTA keeps seconds internally
puts [format "Setup WNS           %.1f ps" [expr {1e12 * min(0, [sta::worst_slack_cmd max])}]]
puts [format "Setup TNS           %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts [format "Worst setup slack   %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts [format "Worst hold slack    %.1f ps (ideal clocks)" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts ""

# List the worst endpoints
puts "Worst setup paths"
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
  lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
  puts [format "%8.1f  %s -> %s" {*}$path]
}
puts ""
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
utl::teeFileEnd

# Draw the placement
set boxes [open $out/boxes.txt w]
proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [ord::dbu_to_microns $value]}]
}
puts $boxes "die [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $boxes "macros [microns [$inst getBBox]]"
  } elseif {[string match SDF* [$master getName]]} {
    puts $boxes "flops [microns [$inst getBBox]]"
  } elseif {![string match TAPCELL* [$master getName]]} {
    puts $boxes "cells [microns [$inst getBBox]]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $boxes "pins [microns $box]"
    }
  }
}
close $boxes
exec klayout -zz -r flow/picture.py -rd box_file=$out/boxes.txt -rd png_file=$out/placed.png -rd width=900 >@ stdout 2>@ stderr
