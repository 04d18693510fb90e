# Willet-CDE clock subtree balance

# Group the clk registers by the root gate that clocks them
# Ungated registers and the SRAM clock pins hang on the register tree, whose root buffer
# gets the delay of that group.
proc balance_trace {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc balance_groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach iterm [balance_trace [[$block findBTerm clk] getNet]] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set pins {}
      foreach load [balance_trace [[$inst findITerm GCLK] getNet]] {
        if {[[$load getMTerm] getName] eq "CLK"} {
          lappend pins $load
        }
      }
      dict set groups [$inst getName] [list $iterm $pins]
    } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict lappend ungated pins $iterm
    }
  }
  return [list $groups [dict get $ungated pins]]
}

# Read the mean late arrival of a list of clock pins, in ps
proc balance_mean {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set value [get_property [get_pins $name] arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e5} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival on [llength $iterms] pins"
  }
  return [expr {$sum / $count}]
}

proc balance_range {iterms} {
  set values {}
  foreach iterm $iterms {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set value [get_property [get_pins $name] arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e5} {
      lappend values $value
    }
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Report each group's arrival and the spread over all clk registers
proc balance_report {title} {
  lassign [balance_groups] groups ungated
  set all $ungated
  puts "$title"
  puts [format "  %-44s %6s %8s %8s %8s" group pins min mean max]
  lassign [balance_range $ungated] low high
  puts [format "  %-44s %6d %8.1f %8.1f %8.1f" "ungated registers" [llength $ungated] $low [balance_mean $ungated] $high]
  dict for {gate entry} $groups {
    lassign $entry pin pins
    lappend all {*}$pins
    lassign [balance_range $pins] low high
    puts [format "  %-44s %6d %8.1f %8.1f %8.1f" $gate [llength $pins] $low [balance_mean $pins] $high]
  }
  lassign [balance_range $all] low high
  puts [format "%s: clk registers %d, insertion %.1f to %.1f ps, skew %.1f ps" $title [llength $all] $low $high [expr {$high - $low}]]
}

# Read the late arrival at one clock pin, in ps
proc balance_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
