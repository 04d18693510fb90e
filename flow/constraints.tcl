# Willet-CDE constraint check

source flow/settings.tcl
set stage $::env(STAGE)
set modes {func shift}

# Check one mode and list what it leaves unconstrained
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  read_views
  read_db $out/$stage.odb
  read_constraints $mode
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  set list [open $out/$stage.$mode.unconstrained w]
  set kind ""
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
      continue
    }
    if {[regexp {^\s+(\S+)} $line -> name]} {
      puts $list "$kind\t$name"
    }
  }
  close $list
  exit
}

# Run every mode and keep what none of them times
# Each mode runs in a session of its own, since OpenSTA keeps every SDC that it has read.
# An endpoint fails only where no mode times it, as the scan inputs are timed in shift
# alone and the clock gate enables in func alone.
set counts {}
foreach mode $modes {
  puts "Checking constraints of $mode on $stage"
  exec env MODE=$mode STAGE=$stage openroad -exit -no_init flow/constraints.tcl >@ stdout 2>@ stderr
  set file [open $out/$stage.$mode.unconstrained]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line ne ""} {
      dict incr counts $line
    }
  }
  close $file
}
set failed 0
dict for {line count} $counts {
  lassign [split $line "\t"] kind name
  if {$count == [llength $modes] || ![regexp {unconstrained endpoint|unclocked} $kind]} {
    puts "Unconstrained in every mode: $kind $name"
    incr failed
  }
}
if {$failed} {
  error "$failed items are left unconstrained"
}
puts "Every endpoint and register is constrained in some mode"
