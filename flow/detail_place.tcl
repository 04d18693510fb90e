# Willet-CDE placement repair and legalization

source flow/settings.tcl
load_stage scan_stitch
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout
buffer_ports
repair_design -max_utilization $max_utilization

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -max_utilization $max_utilization

# Remove buffer strings on scan inputs
# Timing repair shields a critical net from its scan load one buffer per pass, and the
# string that builds up can fail on its own.
set strings {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set found {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend found [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $found] >= 2} {
    lappend strings {*}$found
  }
}
puts "Buffers on scan input strings: [llength $strings]"
if {[llength $strings] > 0} {
  remove_buffers {*}$strings
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Legalize, then repair what legalization cost and legalize again
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/detail_place_$net.rpt
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage detail_place
