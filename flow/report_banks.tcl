# Willet-CDE read-path slack of the four bank macros
#
# Times the final database at one corner, in a session of its own, with its own
# extraction and the functional constraints, and reports the worst setup slack of
# the paths that start at each bank macro's read data (rd_out). The banks are
# mirrored in pairs so that every bank's read data faces the lanes (design review,
# finding 8); the report shows whether the four banks read alike. It fails when a
# bank is missing, has no timed read path, or misses setup.

source flow/settings.tcl
set database $out/final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {$corner ni {SS FF}} {
  error "CORNER must be SS or FF, not $corner"
}
set spef [file rootname $database]_$corner.spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
set report build/reports/banks_$corner.txt
if {[info exists ::env(REPORT)]} {
  set report $::env(REPORT)
}

proc stop {message} {
  puts "FAIL bank_read $message"
  exit 1
}

if {![file exists $database]} {
  stop "no database $database"
}
if {![file exists $spef]} {
  stop "no SPEF $spef for the $corner corner"
}
file mkdir [file dirname $report]
puts "Reading $database at $corner"
read_views [expr {$corner eq "SS" ? "slow" : "fast"}]
read_db $database
source flow/read_parasitics.tcl
if {[catch {read_parasitics $spef} message]} {
  stop $message
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

set rows {}
set failures 0
foreach bank {u_bank_a0 u_bank_a1 u_bank_b0 u_bank_b1} {
  set pins [get_pins -quiet $bank.u_macro/rd_out*]
  if {[llength $pins] == 0} {
    stop "no read-data pins on $bank.u_macro"
  }
  set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    stop "no timed read path from $bank"
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  set endpoint [get_full_name [$path pin]]
  lappend rows [list $bank [llength $pins] $slack $endpoint]
  if {$slack < 0} {
    incr failures
  }
}

set slacks [lmap row $rows {lindex $row 2}]
set low [tcl::mathfunc::min {*}$slacks]
set high [tcl::mathfunc::max {*}$slacks]

utl::teeFileBegin $report
puts "Read-path setup slack of the bank macros in $database at $corner"
puts "Parasitics from $spef, functional constraints, propagated clocks, in ps."
puts ""
puts [format "%-10s %5s %9s  %s" bank pins slack "worst endpoint"]
foreach row $rows {
  lassign $row bank count slack endpoint
  puts [format "%-10s %5d %9.1f  %s" $bank $count $slack $endpoint]
}
puts ""
puts "Results"
set text [format "worst read slack %.1f to %.1f ps over the four banks, spread %.1f ps" $low $high [expr {$high - $low}]]
if {$failures > 0} {
  puts "FAIL bank_read_$corner $text, $failures banks miss setup"
} else {
  puts "PASS bank_read_$corner $text"
}
utl::teeFileEnd
exit [expr {$failures > 0}]
