# Willet-CDE extracted parasitics

# Read a SPEF and fail on any loaded net that it leaves without parasitics
# Drivers of nets without loads (unread ports, spare outputs, the tree's dummy loads)
# have no wire, so they are listed unannotated and set aside here.
proc read_parasitics {spef} {
  if {![file exists $spef]} {
    error "no SPEF $spef"
  }
  puts "Reading $spef"
  read_spef $spef
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set messages [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $messages -> count listed partial]} {
    error "no parasitic annotation summary after reading $spef"
  }
  set block [ord::get_db_block]
  set names [regexp -all -inline {\S+} $listed]
  if {[llength $names] != $count} {
    error "$count unannotated drivers reported, [llength $names] listed"
  }
  set loaded {}
  foreach name $names {
    if {[regexp {^(.*)/([^/]+)$} $name -> inst pin]} {
      # OpenSTA lists some names with their brackets escaped and some without
      set found [$block findInst $inst]
      if {$found eq "NULL"} {
        set found [$block findInst [string map {[ \\[ ] \\]} $inst]]
      }
      set iterm [expr {$found eq "NULL" ? "NULL" : [$found findITerm $pin]}]
      if {$iterm eq "NULL"} {
        error "unannotated driver $name is not in the database"
      }
      set net [$iterm getNet]
    } else {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        error "unannotated driver $name is not in the database"
      }
      set net [$port getNet]
    }
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > [expr {[regexp / $name] ? 0 : 1}]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0 || $partial > 0} {
    error "[llength $loaded] loaded and $partial partially annotated drivers lack parasitics in $spef, such as [join [lrange $loaded 0 2] {, }]"
  }
  puts "Every loaded net annotated ($count drivers without loads set aside)"
  return $count
}
