# Willet-CDE threshold voltage share

source flow/settings.tcl
set database $out/detail_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set report build/reports/cells.txt
if {[info exists ::env(REPORT)]} {
  set report $::env(REPORT)
}

# Limit
# The specification allows 35% of the cells in SLVT, and MAX_SLVT can only lower it.
set max_slvt 35.0
if {[info exists ::env(MAX_SLVT)]} {
  if {![string is double -strict $::env(MAX_SLVT)] || $::env(MAX_SLVT) > $max_slvt || $::env(MAX_SLVT) < 0} {
    error "MAX_SLVT must be a percentage from 0 to $max_slvt"
  }
  set max_slvt $::env(MAX_SLVT)
}

set failures {}
proc fail {message} {
  global failures
  puts "FAIL $message"
  lappend failures $message
}

# Read the database
if {![file exists $database]} {
  error "no database $database"
}
file mkdir [file dirname $report]
puts "Reading $database"
read_db $database
set block [ord::get_db_block]

# Count every instance by kind and Vt
# Fill, decap and tap cells carry no function and take the Vt of their neighbours' implant,
# so they are listed but not counted. Macros have no Vt.
puts "Counting cells"
set kinds {logic physical macro}
set vts {L R SL}
foreach kind $kinds {
  foreach vt $vts {
    set count($kind,$vt) 0
    set area($kind,$vt) 0.0
  }
  set count($kind,-) 0
  set area($kind,-) 0.0
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind macro
    set vt -
  } else {
    set kind [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} ? "physical" : "logic"}]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      lappend unknown $name
      set vt -
    }
  }
  incr count($kind,$vt)
  set area($kind,$vt) [expr {$area($kind,$vt) + $size}]
}
set unknown [lsort -unique $unknown]
if {[llength $unknown] > 0} {
  fail "[llength $unknown] standard cell masters with no Vt in their name: [join [lrange $unknown 0 4] {, }]"
}

# Work out the shares
set cells 0
set cell_area 0.0
foreach vt $vts {
  incr cells $count(logic,$vt)
  set cell_area [expr {$cell_area + $area(logic,$vt)}]
}
if {$cells == 0} {
  fail "no standard cells in $database"
  set share 0.0
  set area_share 0.0
} else {
  set share [expr {100.0 * $count(logic,SL) / $cells}]
  set area_share [expr {100.0 * $area(logic,SL) / $cell_area}]
}
if {$cells > 0 && $share > $max_slvt} {
  fail [format "%.1f%% of the cells are SLVT, over %.1f%%" $share $max_slvt]
}

# Write the report
utl::teeFileBegin $report
puts "SLVT share of $database"
puts "Cells counted: every standard-cell instance but fill, decap and tap cells (ties, buffers and clock buffers included, macros left out)."
puts ""
set layout "%-10s %-4s %8s %8s %12s %8s"
puts [format $layout kind Vt cells share "area um2" share]
foreach kind $kinds {
  set total 0
  set total_area 0.0
  foreach vt [concat $vts -] {
    incr total $count($kind,$vt)
    set total_area [expr {$total_area + $area($kind,$vt)}]
  }
  foreach vt [concat $vts -] {
    if {$count($kind,$vt) == 0} {
      continue
    }
    puts [format $layout $kind $vt $count($kind,$vt) [format %.1f%% [expr {100.0 * $count($kind,$vt) / $total}]] \
      [format %.1f $area($kind,$vt)] [format %.1f%% [expr {100.0 * $area($kind,$vt) / $total_area}]]]
  }
}
puts ""
puts [format "SLVT cells %d of %d counted, %.1f%% (at most %.1f%%), %.1f%% of their area" $count(logic,SL) $cells $share $max_slvt $area_share]
puts ""
puts "Results"
if {[llength $failures] > 0} {
  foreach message $failures {
    puts "FAIL slvt_share $message"
  }
} else {
  puts [format "PASS slvt_share %.1f%% of %d cells" $share $cells]
}
utl::teeFileEnd
puts "Wrote $report"

if {[llength $failures] > 0} {
  exit 1
}
