# Willet-CDE hand-off views

source flow/settings.tcl
set database $out/final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set view $::env(VIEW)
set output $::env(OUTPUT)
if {![info exists ::env(THREADS)]} {
  set threads 2
}

proc stop {message} {
  puts "FAIL handoff $message"
  exit 1
}

if {$view ni {lef sdc liberty}} {
  stop "VIEW must be lef, sdc or liberty, not $view"
}
if {![file exists $database]} {
  stop "no database $database"
}

# Keep the mended library copies beside the views
set out [file dirname $output]/work
file mkdir $out

# Read one corner with its own parasitics
# A timing view gets a session of its own, because with both corners loaded the fast
# view would carry the slow delays.
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {$corner ni {SS FF}} {
  stop "CORNER must be SS or FF, not $corner"
}
puts "Reading $database at $corner"
read_views [expr {$corner eq "SS" ? "slow" : "fast"}]
read_db $database
set block [ord::get_db_block]

# Write the abstract
if {$view eq "lef"} {
  puts "Writing $output"
  write_abstract_lef -bloat_occupied_layers $output
  set file [open $output]
  set text [read $file]
  close $file
  set pins [regexp -all -line {^\s*PIN } $text]
  set ports [llength [$block getBTerms]]
  if {![regexp -line {^MACRO cde$} $text] || $pins != $ports} {
    stop "$output has [expr {[regexp -line {^MACRO cde$} $text] ? "" : "no MACRO cde and "}]$pins pins for $ports ports"
  }
  puts "PASS handoff_lef $pins pins"
  exit
}

set spef [file rootname $database]_$corner.spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
if {![file exists $spef]} {
  stop "no SPEF $spef for the $corner corner"
}
source flow/read_parasitics.tcl
if {[catch {read_parasitics $spef} message]} {
  stop $message
}

# Read the constraints on the built tree
# The timing model is written from a copy of the functional SDC without set_driving_cell,
# because write_timing_model would count the clock port's driver into every arc.
set ::clock_tree_built 1
set sdc $::env(SDC)
if {![file exists $sdc]} {
  stop "no SDC $sdc"
}
set file [open $sdc]
set text [read $file]
close $file
if {$view eq "liberty" && [regexp -line {^\s*set_driving_cell} $text]} {
  stop "$sdc sets a driving cell, which the timing model would count into every arc"
}
puts "Reading $sdc"
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $messages]} {
  stop "$sdc does not read cleanly"
}
set_propagated_clock [all_clocks]

# Write the constraints as timed, with the tree's reference pins resolved
if {$view eq "sdc"} {
  puts "Writing $output"
  write_sdc -no_timestamp $output
  set file [open $output]
  set clocks [regexp -all -line {^create_clock } [read $file]]
  close $file
  if {$clocks != 2} {
    stop "$output has $clocks clocks, not 2"
  }
  puts "PASS handoff_sdc [file tail $output] with $clocks clocks"
  exit
}

# Write the timing model
puts "Writing $output"
write_timing_model -library_name cde_$corner -cell_name cde $output
set file [open $output]
set text [read $file]
close $file
set pins [regexp -all -line {^\s*pin\s*\(} $text]
set arcs [regexp -all -line {^\s*timing\s*\(} $text]
if {![regexp {cell\s*\(\s*"?cde"?\s*\)} $text] || $pins == 0 || $arcs == 0} {
  stop "$output has no cell cde with pins and arcs"
}
puts "PASS handoff_liberty_$corner $pins pins, $arcs timing groups"
