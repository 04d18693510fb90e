# Willet-CDE shift-mode hold plan for the routed ECO
#
# The routed ECO times the functional mode. OpenSTA can hold both SDCs in one session
# as two modes, but then times the functional ports' budgets against the shift mode's
# clocks (probe M02, record eco-incremental), so the shift mode is repaired in a session
# of its own here. This session reads the routed database and its extraction in the
# shift mode, repairs hold with buffers, and writes those buffers as insert_buffer
# commands to $out/eco_shift_buffers.tcl, which the ECO replays ahead of its functional
# repair and routes with it. The database is not saved.
#
# Only buffers that drive scan inputs, scan-out ports or other such buffers are kept:
# scan_en is held at 0 in the functional mode, so those paths carry no function and a
# buffer on them cannot slow a functional path. Any other buffer is listed and left out.

source flow/settings.tcl
source flow/eco_route.tcl
read_views {slow fast}
read_db $out/detail_route.odb
foreach corner {slow fast} {
  read_spef -corner $corner $out/detail_route.spef
}
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
set_dont_use $dont_use
report_eco_slack "Routed shift"

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
report_eco_slack "Planned shift"

# The buffers that the repair added, with their input net and their loads
# A cell that the repair resized is not carried over; the count is printed.
set buffers {}
set resized 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
      incr resized
    }
    continue
  }
  set in_net ""
  set out_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      set in_net [$iterm getNet]
    }
  }
  if {$in_net eq "" || $out_net eq ""} {
    error "new cell [$inst getName] is not a buffer"
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$out_net getBTerms] {
    lappend loads [list "" [$bterm getName]]
  }
  dict set buffers [$inst getName] [dict create master [[$inst getMaster] getName] \
    location [$inst getLocation] in [$in_net getName] out [$out_net getName] loads $loads]
}

# Keep the buffers whose loads are scan inputs, scan-out ports or kept buffers
# A load also counts as scan-only when it is the input of a buffer (such as a scan-in
# port's input buffer) whose loads are all scan-only. A buffer is left out when one of
# its loads is any other pin, or a buffer left out.
proc scan_only_net {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT" && ![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![scan_only_load [[$iterm getInst] getName] [[$iterm getMTerm] getName]]} {
      return 0
    }
  }
  return 1
}
proc scan_only_load {cell pin} {
  global buffers
  if {$cell eq ""} {
    return [string match scan_out* $pin]
  }
  if {$pin eq "SI" || [dict exists $buffers $cell]} {
    return 1
  }
  set inst [[ord::get_db_block] findInst $cell]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  return [expr {[$output getNet] ne "NULL" && [scan_only_net [$output getNet]]}]
}
set out_set {}
dict for {name buffer} $buffers {
  foreach load [dict get $buffer loads] {
    if {![scan_only_load {*}$load]} {
      dict set out_set $name 1
    }
  }
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name buffer} $buffers {
    if {[dict exists $out_set $name]} {
      continue
    }
    foreach load [dict get $buffer loads] {
      if {[dict exists $out_set [lindex $load 0]]} {
        dict set out_set $name 1
        set changed 1
        break
      }
    }
  }
}
set kept {}
dict for {name buffer} $buffers {
  if {![dict exists $out_set $name]} {
    dict set kept $name 1
  }
}
dict for {name buffer} $buffers {
  if {![dict exists $kept $name]} {
    puts "Shift plan leaves out $name: it drives [dict get $buffer loads]"
  }
}

# Order the kept buffers from the loads up
# A chain net -> b1 -> b2 -> scan input is rebuilt by inserting b2 on the original net
# first and b1 between the net and b2 next, so each buffer goes in after the buffers
# that it drives, on the original net that the chain hangs from.
proc root_net {buffers name} {
  set net [dict get $buffers $name in]
  dict for {other buffer} $buffers {
    if {[dict get $buffer out] eq $net} {
      return [root_net $buffers $other]
    }
  }
  return $net
}
proc depth {buffers name} {
  set net [dict get $buffers $name in]
  dict for {other buffer} $buffers {
    if {[dict get $buffer out] eq $net} {
      return [expr {1 + [depth $buffers $other]}]
    }
  }
  return 0
}
set order {}
foreach name [dict keys $kept] {
  lappend order [list [depth $buffers $name] $name]
}
set order [lsort -integer -decreasing -index 0 $order]

set dbu [$block getDbUnitsPerMicron]
set file [open $out/eco_shift_buffers.tcl.new w]
puts $file "# Shift-mode hold buffers for the routed ECO"
puts $file "# Generated by flow/eco_shift_plan.tcl from [file tail $out]/detail_route.odb; do not edit."
foreach entry $order {
  set name [lindex $entry 1]
  set buffer [dict get $buffers $name]
  lassign [dict get $buffer location] x y
  puts $file [list eco_shift_buffer [dict get $buffer master] [root_net $buffers $name] [dict get $buffer loads] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $name [dict get $buffer out]]
}
close $file
file rename -force $out/eco_shift_buffers.tcl.new $out/eco_shift_buffers.tcl
puts "Shift plan: [dict size $buffers] buffers added, [dict size $kept] kept, $resized cells resized and not kept"
