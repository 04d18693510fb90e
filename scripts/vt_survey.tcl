# Willet-CDE cell slack and leakage

source flow/settings.tcl
set database $::env(DATABASE)
set mode $::env(MODE)
set table $::env(TABLE)

# Set up the session as the flow's routed stages do
read_views {slow fast}
read_db $database
foreach {corner name} {slow SS fast FF} {
  set spef [file rootname $database]_$name.spef
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

# Take the cells' states from an idle stretch, since leakage depends on them
if {[info exists ::env(SAIF)] && $::env(SAIF) ne ""} {
  read_saif -scope dut $::env(SAIF)
}
foreach {corner side} {slow max slow min fast max fast min} {
  puts [format "vt_survey: %s %s %s worst %.3f ps" $mode $corner $side [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]]
}

# Write each cell's worst slack at its outputs and its leakage at SS
# A pin's slack is its worst over both corners, which is SS for setup.
set slow [sta::find_scene slow]
set file [open $table.tmp w]
set count 0
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical] || [get_lib_cells -quiet -of_objects $cell] eq ""} {
    continue
  }
  set setup ""
  set hold ""
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && abs($value) < 1e9 && ($setup eq "" || $value < $setup)} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {[string is double -strict $value] && abs($value) < 1e9 && ($hold eq "" || $value < $hold)} {
      set hold $value
    }
  }
  set leakage [lindex [sta::instance_power $cell $slow] 2]
  puts $file [join [list [get_full_name $cell] [get_property $cell ref_name] $leakage $setup $hold] \t]
  incr count
}
close $file
file rename -force $table.tmp $table
puts "vt_survey: $mode, $count cells written to $table"
